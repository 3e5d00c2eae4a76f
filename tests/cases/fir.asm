# two-channel fir, I in DP0 and Q in DP1, real coefficients in the low half of Y
# setup by the host: XP0/XM0/XB0/XL0 delay line (modulo), YP0/YB0/YL0 coefficients (modulo),
# XP1 output pointer, CNT0 = outputs, CNT1 = taps - 2, XM0 = taps

start:
    seq=loopr cnt=0 end=sample_end

# newest sample first, the last tap moves the pointer on to the next sample
sample:
    seq=loopr cnt=1 end=taps ; agux=read p=0 step=-1 ; aguy=read p=0 step=+1 ; dp0=mpy ; dp1=mpy y=other
taps:
    agux=read p=0 step=-1 ; aguy=read p=0 step=+1 ; dp0=mac ; dp1=mac y=other
    agux=read p=0 step=m ; aguy=read p=0 step=+1 ; dp0=mac ; dp1=mac y=other
sample_end:
    agux=write p=1 step=+1 ; dp0=nop store=a0 ; dp1=nop store=a0

    seq=halt
