# dual-channel filters, stores at the rounding and saturation edges
# X p0 samples (linear, M0 = -7), Y p0 coefficients (modulo 8), Y p1 results in ymem1
# X p1 and Y p2 edge records, X p2 operation records

start:
    dp=clr
    dp=clr acc=1

# eight-tap filter, twelve outputs
    seq=loopi count=12 end=fir_store
    seq=loopi count=6 end=fir_tap ; agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp=mpy
fir_tap:
    agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp=mac
    agux=read p=0 step=m ; aguy=read p=0 step=+1 ; dp=mac
fir_store:
    aguy=write p=1 step=+1 ; dp=nop store=a0

# crossed halves into A1, nine outputs
    seq=loopi count=9 end=cross_store
    seq=loopi count=6 end=cross_tap ; agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp0=mpy acc=1 x=other ; dp1=mpy acc=1 y=other
cross_tap:
    agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp0=msu acc=1 x=other ; dp1=mac acc=1 y=other
    agux=read p=0 step=m ; aguy=read p=0 step=+1 ; dp0=mac acc=1 x=other y=other ; dp1=msu acc=1 x=other y=other
cross_store:
    aguy=write p=1 step=+1 ; dp=nop store=a1

# edge records: A0 = x0 << 16 + 2 x1 y1 - 2 x2 y2
    seq=loopi count=14 end=edge_store
    agux=read p=1 step=+1 ; aguy=read p=2 step=+1 ; dp=ldx
    agux=read p=1 step=+1 ; aguy=read p=2 step=+1 ; dp=mac
    agux=read p=1 step=+1 ; aguy=read p=2 step=+1 ; dp=msu
edge_store:
    aguy=write p=1 step=+1 ; dp=nop store=a0

# operation records (a, b, c), every result stored
    seq=loopi count=6 end=alu_last
    agux=read p=2 step=+1 ; dp=ldx
    agux=read p=2 step=+1 ; dp=ldx acc=1
    agux=read p=2 step=+1 ; aguy=write p=1 step=+1 ; dp=neg store=a0
    aguy=write p=1 step=+1 ; dp=abs acc=1 store=a1
    aguy=write p=1 step=+1 ; dp=addo store=a0
    aguy=write p=1 step=+1 ; dp=movo acc=1 store=a1
    aguy=write p=1 step=+1 ; dp=shl acc=1 store=a1
    aguy=write p=1 step=+1 ; dp=shr store=a0
    aguy=write p=1 step=+1 ; dp=subx store=a0
    seq=loopi count=9 end=alu_shift ; aguy=write p=1 step=+1 ; dp=addx acc=1 store=a1
alu_shift:
    aguy=write p=1 step=+1 ; dp=shl store=a0
    aguy=write p=1 step=+1 ; dp=abs store=a0
alu_last:
    aguy=write p=1 step=+1 ; dp=clr acc=1 store=a1

    seq=halt
