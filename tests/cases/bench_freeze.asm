# frozen cycles from WAIT HF four words after the move that sets HFLAG, so the wait lasts one cycle
# the word two ahead of each WAIT reads a bank that the word just ahead leaves alone
# X p0 xmem0, X p1 xmem1, X p2 holds one, Y p0 ymem0, Y p1 ymem1, Y p2 takes the results, Y p3 holds zero

start:
    agux=read p=1 step=+1 ; aguy=read p=0 step=+1
    agux=read p=0 step=+1 ; aguy=read p=1 step=+1
    aguy=read p=3 ; mov=y reg=HFLAG
    nop
    nop
    nop
    nop

# xmem1 and ymem0 in M2 while frozen
    agux=read p=2 ; mov=x reg=HFLAG
    nop
    agux=read p=1 step=+1 ; aguy=read p=0 step=+1 ; dp=mpy
    nop
    seq=wait cond=hf
    aguy=write p=2 step=+1 ; dp=nop store=a0

# a taken jump and a loop of count zero annul a word that moves
    aguy=read p=3 ; mov=y reg=HFLAG
    seq=jmp target=jumped
    mov=x reg=CNT3
jumped:
    seq=loopi count=0 end=skipped
    mov=x reg=YM3
skipped:
    nop
    nop

# xmem0 and ymem1 in M2 while frozen
    agux=read p=2 ; mov=x reg=HFLAG
    nop
    agux=read p=0 step=+1 ; aguy=read p=1 step=+1 ; dp0=mpy x=other ; dp1=mpy y=other
    nop
    seq=wait cond=hf
    aguy=write p=2 step=+1 ; dp=nop store=a0

# later reads of every bank must not take the holding register of the frozen read
    agux=read p=1 step=+1 ; aguy=read p=1 step=+1 ; dp=mpy
    aguy=write p=2 step=+1 ; dp=nop store=a0
    agux=read p=0 step=+1 ; aguy=read p=0 step=+1 ; dp=mpy
    aguy=write p=2 step=+1 ; dp=nop store=a0

# the word after HALT is annulled too
    seq=halt
    agux=read p=2 ; mov=x reg=CNT2
