# HFLAG is set on the first pass only, so the jump skips three words of the body once
# X p0 holds one in both halves, X p1 holds zero, Y p0 takes a trace word a pass

start:
    agux=read p=0
    dp=clr
    seq=loopi count=5 end=body_end
    seq=jcc cond=hf target=rejoin
    dp0=addx
    dp1=addx
    dp=addx
rejoin:
    agux=read p=1 ; mov=x reg=HFLAG
    agux=read p=0 ; dp1=addx
    dp0=addx
    nop
    nop
body_end:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=halt
