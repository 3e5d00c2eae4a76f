# four-tap filter on both datapaths, four outputs into ymem1

start:
    dp=clr
    seq=loopi count=4 end=store
    seq=loopi count=2 end=tap ; agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp=mpy
tap:
    agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp=mac
    agux=read p=0 step=m ; aguy=read p=0 step=+1 ; dp=mac
store:
    aguy=write p=1 step=+1 ; dp=nop store=a0
    seq=halt
