# WAITs on conditions 9 and 15, which are never true, and a run that ends with HALT
# the word behind each WAIT and behind HALT reaches F3 but is never decoded

alone:
    nop
    nop
alone_wait:
    seq=wait ; raw=0x0900000000000000
    nop
    seq=halt

looped:
    seq=loopi count=3 end=looped_wait
    nop
looped_wait:
    seq=wait ; raw=0x0f00000000000000
    nop
    seq=halt

ending:
    seq=loopi count=2 end=ending_body
    nop
ending_body:
    nop
ending_halt:
    seq=halt
    nop
