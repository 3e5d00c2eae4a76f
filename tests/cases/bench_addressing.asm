# address sequences copied into ymem1 through Y p0, one element each
# X p3 is left alone because it reads the input region
# Y elements pass through the multiplier: X holds 0x4000, the product is shifted back

start:
    agux=read p=0
    nop

# Y pointers
    seq=loopi count=4 end=y1_up
    aguy=read p=1 step=+1 ; dp=mpy
    dp=shl
y1_up:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=loopi count=5 end=y1_down
    aguy=read p=1 step=-1 ; dp=mpy
    dp=shl
y1_down:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=loopi count=12 end=y2_modifier
    aguy=read p=2 step=m ; dp=mpy
    dp=shl
y2_modifier:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=loopi count=3 end=y2_down
    aguy=read p=2 step=-1 ; dp=mpy
    dp=shl
y2_down:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=loopi count=4 end=y3_modifier
    aguy=read p=3 step=m ; dp=mpy
    dp=shl
y3_modifier:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=loopi count=3 end=y3_down
    aguy=read p=3 step=-1 ; dp=mpy
    dp=shl
y3_down:
    aguy=write p=0 step=+1 ; dp=nop store=a0

# X pointers
    seq=loopi count=6 end=x0_up
x0_up:
    agux=read p=0 step=+1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=7 end=x0_down
x0_down:
    agux=read p=0 step=-1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=7 end=x1_up
x1_up:
    agux=read p=1 step=+1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=5 end=x1_modifier
x1_modifier:
    agux=read p=1 step=m ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=7 end=x1_down
x1_down:
    agux=read p=1 step=-1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=14 end=x2_modifier
x2_modifier:
    agux=read p=2 step=m ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=5 end=x2_up
x2_up:
    agux=read p=2 step=+1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=10 end=x2_again
x2_again:
    agux=read p=2 step=m ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=4 end=x2_up_again
x2_up_again:
    agux=read p=2 step=+1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1
    seq=loopi count=3 end=x2_down
x2_down:
    agux=read p=2 step=-1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1

# pointer update without an access
    agux=modify p=1 step=m
    agux=modify p=1 step=-1
    agux=read p=1 step=+1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1

# a moved pointer serves the fourth word after the move
    agux=read p=0 ; mov=x reg=XP1
    nop
    nop
    nop
    agux=read p=1 ; dp=ldx store=a0 ; aguy=write p=0 step=+1

# writes through a modulo pointer wrap inside its region
    seq=loopi count=7 end=x1_write
x1_write:
    agux=write p=1 step=+1 ; dp=addx store=a0
    seq=halt
