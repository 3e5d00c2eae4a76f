# a move of XL3 or XB3 in the cycle in which the third word after it steps X p3
# X p0 holds the current XL3, X p1 the current XB3

length_step:
    agux=read p=0 ; mov=x reg=XL3
    nop
    nop
    agux=read p=3 step=+1
    nop
    nop
    seq=halt

length_modifier:
    agux=read p=0 ; mov=x reg=XL3
    nop
    nop
    agux=read p=3 step=+m
    nop
    nop
    seq=halt

base_step:
    agux=read p=1 ; mov=x reg=XB3
    nop
    nop
    agux=read p=3 step=+1
    nop
    nop
    seq=halt

base_modifier:
    agux=read p=1 ; mov=x reg=XB3
    nop
    nop
    agux=read p=3 step=+m
    nop
    nop
    seq=halt

# A register access waits for the fourth word of a pass, so a host write always meets the post-modify
# of the third word of the next pass. X p3 steps by +1 and +M in each pass.
stepping:
    agux=read p=1
    seq=loopr cnt=0 end=stepping_end
    agux=modify p=3 step=+1 ; mov=x reg=CNT3
    mov=x reg=CNT3
    agux=modify p=3 step=+m ; mov=x reg=CNT3
stepping_end:
    nop
    seq=halt
