# after one input beat, ymem1 takes a store in every cycle until the count runs out, so a core
# reset falls between two stores
# X p0 holds the counts to add (DP0 low half, DP1 high half), Y p1 takes the running sums

start:
    agux=read p=0 ; dp=clr
    seq=wait cond=inrdy
    seq=loopr cnt=0 end=count ; dp=addx store=a0 ; aguy=write p=1 step=+1
count:
    dp=addx store=a0 ; aguy=write p=1 step=+1
    seq=halt
