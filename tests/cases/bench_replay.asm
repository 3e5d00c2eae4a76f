# one-word loop replayed from the loop buffer entry 13, while the host reads program memory
# X p0 holds one in both halves, Y p0 takes the sum

.org 0x1c
start:
    agux=read p=0 ; dp=clr ; seq=loopr cnt=0 end=body
body:
    agux=read p=0 ; dp0=addx ; dp1=addx acc=1
    aguy=write p=0 ; dp0=nop store=a0 ; dp1=nop store=a1
    seq=halt
