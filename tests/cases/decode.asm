# sustained decoder, NUM_BFLY = 4, one step in eight words
# setup by the host: region in XP3/XB3/XL3 (modulo), CNT0 = steps - 1, TB_CFG, BMU_CFG

# a WAIT INRDY sees a pointer 3 read three words later
start:
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dec=bml
    seq=wait cond=tbidle
    seq=loopr cnt=0 end=step_end ; dec=vinit

# symbols of the next step are read in the first word
step:
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
step_end:
    dec=acs,dst

# no input is left for INRDY, so TBIDLE holds the last two stores until no window is due
last_step:
    seq=wait cond=tbidle ; dec=acs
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
