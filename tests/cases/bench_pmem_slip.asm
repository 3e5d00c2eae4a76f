# the host reads the program memory while every fetch of a 32-word body misses the loop buffer,
# whose 16 entries each hold one word of two that the body reads in turn

start:
    seq=loopr cnt=0 end=body_end
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
body_end:
    nop
finish:
    seq=halt
