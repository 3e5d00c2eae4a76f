# X p0 reads the region bank in six words of eight, Y p1 holds the region length, Y p0 takes the drained words

start:
    seq=loopr cnt=0 end=closed_end
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    nop
closed_end:
    nop

# the move empties and opens the region while the FIFO is full
    aguy=read p=1 ; mov=y reg=XL3
    seq=loopr cnt=1 end=full_end
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    agux=read p=0
    nop
full_end:
    nop

# drain through X pointer 3
    seq=loopr cnt=2 end=drain_end
    seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dp=ldx
    nop
    nop
drain_end:
    aguy=write p=0 step=+1 ; dp=nop store=a0
    seq=halt
