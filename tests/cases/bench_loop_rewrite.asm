# the host rewrites the first body word while the loop runs from the loop buffer
# old word adds X p0 (one), new word subtracts X p1 (256); every pass stores A0 through Y p0

start:
    dp=clr ; seq=loopr cnt=1 end=body_end
target:
    agux=read p=0 ; dp0=addx
    nop
    nop
body_end:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=halt
replacement:
    agux=read p=1 ; dp0=subx
