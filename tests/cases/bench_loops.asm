# loop counts land in the four accumulators, and a trace word is stored for levels three and two
# X p0 holds one in both halves, Y p0 takes the trace

start:
    agux=read p=0
    dp=clr
    dp=clr acc=1
    seq=loopi count=3 end=level1_end
    seq=loopi count=2 end=level2_end ; dp1=addx acc=1
    seq=loopr cnt=0 end=level3_end ; dp1=addx
    seq=loopi count=4 end=level4_end ; dp0=addx acc=1
level4_end:
    dp0=addx
    seq=loopi count=0 end=skipped_end
    dp0=ldx
skipped_end:
    dp1=ldx
    seq=loopi count=1 end=once_end
once_end:
    dp0=addx acc=1 ; dp1=addx acc=1
level3_end:
    aguy=write p=0 step=+1 ; dp=nop store=a0
level2_end:
    aguy=write p=0 step=+1 ; dp=nop store=a1
    seq=loopr cnt=1 end=long_body
long_body:
    dp0=addx
level1_end:
    aguy=write p=0 step=+1 ; dp=nop store=a0

# a one-word loop on the word after its LOOPI, count fifteen
    seq=loopi count=15 end=short_body
short_body:
    dp1=addx acc=1
    aguy=write p=0 step=+1 ; dp=nop store=a1

# branches on the accumulator flags and HFLAG
    dp=clr
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    seq=jcc cond=z0 target=zero_taken
    dp0=addx
zero_taken:
    dp0=subx
    nop
    nop
    nop
    nop
    nop
    nop
    seq=jcc cond=n0 target=wrong
    seq=jcc cond=n0 target=negative_taken
    dp1=addx
negative_taken:
    seq=jnc cond=z1 target=wrong
    seq=jcc cond=hf target=flag_taken
    dp1=addx
flag_taken:
    seq=jmp target=jump_taken
    dp1=subx
wrong:
    aguy=write p=0 step=+1 ; dp=nop store=a1
    seq=halt
jump_taken:
    seq=jnc cond=n1 target=not_negative
    dp0=addx acc=1
not_negative:
    dp1=subx acc=1
    aguy=write p=0 step=+1 ; dp=nop store=a0
    aguy=write p=0 step=+1 ; dp=nop store=a1
    seq=halt
