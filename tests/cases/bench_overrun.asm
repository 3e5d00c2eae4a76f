# decoder that stores a step in every eight words without waiting INRDY, held at four points
# until the host changes HFLAG
# setup by the host: symbols at XP0, CNT0 = steps that fill the ring, CNT1 = steps after the first
# overrun, CNT2 = steps after the second VINIT, HFLAG low

start:
    seq=wait cond=tbidle ; agux=read p=0 step=+1 ; dec=bml
    dec=vinit

# seven empty flushes leave the output FIFO one entry short of a window, so no window is released
    seq=loopi count=7 end=flushed
    seq=loopi count=10 end=flush_gap ; dec=vflush
flush_gap:
    nop
flushed:
    seq=wait cond=tbidle

    seq=loopr cnt=0 end=fill_end
fill:
    agux=read p=0 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
fill_end:
    dec=acs,dst

full:
    seq=jnc cond=hf target=full

# the step that overruns the ring
    agux=read p=0 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs,dst

overrun:
    seq=jcc cond=hf target=overrun

    seq=loopr cnt=1 end=past_end
past:
    agux=read p=0 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
past_end:
    dec=acs,dst

held:
    seq=jnc cond=hf target=held

# a fresh decode once the output has taken the released windows
    seq=wait cond=tbidle ; agux=read p=0 step=+1 ; dec=bml
    dec=vinit
    seq=loopr cnt=2 end=again_end
again:
    agux=read p=0 step=+1 ; dec=acs,bml
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
    dec=acs
again_end:
    dec=acs,dst

parked:
    seq=jcc cond=hf target=parked
    seq=halt
