# jumps on Z0 and N1 seven words after the word that makes A0 zero or negative, so neither is taken
# every word reads X bank 1: X p0 holds five in both halves, X p1 steps through the lead-in counts,
# X p2 holds zero; Y p1 and Y p2 count the jumps not taken, CNT0 = passes, CNT1 = first lead-in

start:
    agux=read p=0 ; dp=ldx
    seq=loopr cnt=0 end=pass_end ; agux=read p=0
pass:
    seq=loopr cnt=1 end=lead ; agux=read p=0
lead:
    agux=read p=0

# A0 of DP0 zero
    agux=read p=2 ; dp0=ldx
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    seq=jcc cond=z0 target=zero_past ; agux=read p=0
    agux=read p=0 ; aguy=modify p=1 step=+1
zero_past:
    agux=read p=0 ; dp0=ldx

# A0 of DP1 negative, and the next lead-in count
    agux=read p=1 step=+1 ; dp1=neg ; mov=x reg=CNT1
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    seq=jcc cond=n1 target=negative_past ; agux=read p=0
    agux=read p=0 ; aguy=modify p=2 step=+1
negative_past:
    agux=read p=0 ; dp1=neg
pass_end:
    agux=read p=0
    seq=halt
