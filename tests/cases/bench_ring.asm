# decoder at B = 4 with two steps in sixteen words, the first step's decisions stored late and the
# second's early, so that two stores come just ahead of every other WAIT INRDY
# setup by the host as for decode.asm, with CNT0 = pairs and HFLAG set for one step ahead of the pairs

start:
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dec=bml
    seq=wait cond=tbidle
    seq=jnc cond=hf target=pairs ; dec=vinit

# one step ahead of the pairs
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs,dst

pairs:
    seq=loopr cnt=0 end=pair_end
pair:
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
# first step five words after its last ACS, second step two words before its own
    dec=acs,dst
    dec=acs,dst
    dec=acs
pair_end:
    dec=acs

last_step:
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs,dst

# traceback sees the flush ten words after VFLUSH
    seq=loopi end=flush_wait count=10 ; dec=vflush
flush_wait:
    nop
    seq=wait cond=tbidle
    seq=halt
