# ABORT while a WAIT holds the core, and while every word but one of a loop pass moves
# X p1 holds the moved word, X p0 counts the words that ran

.org 0x40
waiting:
    agux=modify p=0 step=+1
    agux=modify p=0 step=+1
    agux=modify p=0 step=+1
    agux=modify p=0 step=+1
    agux=modify p=0 step=+1
# WAIT on condition 9, which is never true
    raw=0x6900000000000000 ; agux=modify p=3 step=+1
    agux=modify p=2 step=+1
    agux=modify p=1 step=+1
    seq=halt

# a register access waits for the sixth word of a pass or for its slip
.org 0x60
moving:
    agux=read p=1
    seq=loopr cnt=0 end=moving_end
    agux=modify p=0 step=+1 ; mov=x reg=CNT3
    agux=modify p=0 step=+1 ; mov=x reg=CNT3
    agux=modify p=0 step=+1 ; mov=x reg=CNT3
    agux=modify p=0 step=+1 ; mov=x reg=CNT3
    agux=modify p=0 step=+1 ; mov=x reg=CNT3
moving_end:
    agux=modify p=0 step=+1
    seq=halt
