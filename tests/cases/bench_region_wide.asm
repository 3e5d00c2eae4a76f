# X p3 drains the input region into ymem1 through Y p0 once HFLAG is set, CNT2 beats
# a jump on FEND stores the word at X p1 behind the drained words

start:
    seq=jnc cond=hf target=start
    seq=loopr cnt=2 end=drain_end
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dp=ldx
    nop
    nop
drain_end:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=jcc cond=fend target=ended
    seq=halt
ended:
    agux=read p=1 ; dp=ldx
    nop
    nop
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=halt
