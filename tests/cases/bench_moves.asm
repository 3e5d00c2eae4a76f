# every word from the first to the last loop pass moves a word into an AGU register of pointer 2
# X p0 holds the counts to add (DP0 low half, DP1 high half), X p1 steps through a table of
# modifiers, Y p0 takes one pair of sums a pass in a modulo region

start:
    agux=read p=0 ; dp=clr ; mov=x reg=XB2
    seq=loopr cnt=0 end=store ; mov=x reg=YB2
body:
    agux=read p=0 ; dp=addx ; mov=x reg=XB2
    agux=read p=1 step=+1 ; mov=x reg=XM2
    mov=x reg=YM2
store:
    agux=read p=0 ; aguy=write p=0 step=+1 ; dp=nop store=a0 ; mov=x reg=YB2
    seq=halt
