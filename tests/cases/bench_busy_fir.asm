# eight-tap filter that reads xmem0 in every cycle: the store word makes a dummy read through X p2
# X p0 samples (M0 = -7), Y p0 coefficients (modulo 8), Y p1 results in ymem1, CNT0 outputs

start:
    dp=clr
    seq=loopr cnt=0 end=store
    seq=loopi count=6 end=tap ; agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp=mpy
tap:
    agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp=mac
    agux=read p=0 step=m ; aguy=read p=0 step=+1 ; dp=mac
store:
    agux=read p=2 ; aguy=write p=1 step=+1 ; dp=nop store=a0
    seq=halt
