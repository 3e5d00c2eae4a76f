# long loop placed away from address zero, stopped by ABORT

.org 0x80
spin_start:
    seq=loopr cnt=2 end=spin_body
spin_body:
    agux=read p=0 ; dp0=addx
    seq=halt
