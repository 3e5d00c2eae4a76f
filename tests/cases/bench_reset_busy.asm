# one output word from an empty flush, then xmem0 is read in every cycle for CNT0 cycles

start:
    dec=vinit
    nop
    dec=vflush
    seq=loopr cnt=0 end=spin
spin:
    agux=read p=0 step=+1
    seq=halt
