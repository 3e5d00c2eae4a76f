#!/usr/bin/env python3
import argparse
import random
import sys

from asm import open_generated


def parity(value):
    return bin(value).count("1") & 1


def encode(bits, gen0=0x79, gen1=0x5B, state=0):
    pairs = []
    for bit in bits:
        register = ((state << 1) | bit) & 0x7F
        pairs.append((parity(gen0 & register), parity(gen1 & register)))
        state = ((state << 1) | bit) & 63
    return pairs, state


def soft_symbols(pairs, amplitude=512, sigma=0.0, seed=1, full_scale=32767):
    noise = random.Random(seed)
    beats = []
    for pair in pairs:
        halves = []
        for bit in pair:
            value = (-amplitude if bit else amplitude) + (noise.gauss(0.0, sigma) if sigma else 0.0)
            value = int(round(value))
            halves.append(max(-full_scale - 1, min(full_scale, value)) & 0xFFFF)
        beats.append(halves[0] | halves[1] << 16)
    return beats


def random_bits(count, seed=1, tail=6):
    source = random.Random(seed)
    return [source.getrandbits(1) for _ in range(count - tail)] + [0] * tail


def write_beats(path, beats, note=None):
    with open_generated(path, note) as handle:
        for index, beat in enumerate(beats):
            handle.write("%09x\n" % (beat | int(index == len(beats) - 1) << 32))


def write_bits(path, bits, note=None):
    with open_generated(path, note) as handle:
        for start in range(0, len(bits), 32):
            word = 0
            for index, bit in enumerate(bits[start:start + 32]):
                word |= bit << index
            handle.write("%08x\n" % word)


def main():
    parser = argparse.ArgumentParser(description="K=7 rate 1/2 encoder and soft symbols")
    parser.add_argument("--steps", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tail", type=int, default=6, help="zero bits that end the frame")
    parser.add_argument("--amplitude", type=int, default=512)
    parser.add_argument("--sigma", type=float, default=0.0, help="noise standard deviation")
    parser.add_argument("--gen", default="0x79,0x5b")
    parser.add_argument("--beats", required=True, help="beat file, bit 32 = tlast")
    parser.add_argument("--bits", help="source bits packed 32 a word, bit 0 first")
    args = parser.parse_args()
    gen0, gen1 = (int(text, 0) for text in args.gen.split(","))
    bits = random_bits(args.steps, args.seed, args.tail)
    pairs, _ = encode(bits, gen0, gen1)
    write_beats(args.beats, soft_symbols(pairs, args.amplitude, args.sigma, args.seed + 1))
    if args.bits:
        write_bits(args.bits, bits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
