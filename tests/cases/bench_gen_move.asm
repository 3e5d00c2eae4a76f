# two decoder steps at B = 4 after VINIT, then the flush
# X p0 reads the symbols, Y p0 holds the pair that one ACS word of the first step moves into GEN

start:
    agux=read p=0 step=+1 ; dec=bml
    aguy=read p=0
    dec=vinit
first_step:
    agux=read p=0 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs,dst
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
