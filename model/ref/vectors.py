import argparse
import os
import random

from .address import burst_address, burst_bit, meta_bit, meta_read_address, meta_write_address, pair_of
from .fields import DEPTH, STENCIL, Descriptor, Quad, pack_quad, steer

COUNT = 256


def descriptors(rng):
    table = []
    for surface in range(8):
        aligned = surface != 5
        step = 32 if aligned else 1
        pitch = rng.choice((1, 7, 40, 255, 1023))
        height = rng.choice((1, 9, 64, 300, 1023))
        table.append(Descriptor(depth_base=rng.randrange(0, 1 << 26, step),
                                stencil_base=rng.randrange(0, 1 << 26, step),
                                depth_meta_base=rng.randrange(0, 1 << 26),
                                stencil_meta_base=rng.randrange(0, 1 << 26),
                                pitch_blocks=pitch, height_blocks=height,
                                array_pitch=rng.randrange(0, 1 << 18)))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    table = descriptors(rng)
    os.makedirs(args.folder, exist_ok=True)

    with open(os.path.join(args.folder, "address_descriptors.txt"), "w") as handle:
        handle.write("# surface depth_base stencil_base depth_meta_base stencil_meta_base "
                     "pitch_blocks height_blocks array_pitch\n")
        for surface, desc in enumerate(table):
            handle.write(f"{surface} {desc.depth_base:08x} {desc.stencil_base:08x} {desc.depth_meta_base:08x} "
                         f"{desc.stencil_meta_base:08x} {desc.pitch_blocks:03x} {desc.height_blocks:03x} "
                         f"{desc.array_pitch:05x}\n")

    with open(os.path.join(args.folder, "address_vectors.txt"), "w") as handle:
        handle.write("# quad_word hash_en slice depth_address depth_bit stencil_address stencil_bit pair meta_bit "
                     "depth_meta_read depth_meta_write stencil_meta_read stencil_meta_write\n")
        for number in range(COUNT):
            quad = Quad(qx=rng.randrange(1 << 14), qy=rng.randrange(1 << 14), mip=rng.randrange(16),
                        array=rng.randrange(1 << 11), surface=rng.randrange(8), planes=rng.randrange(4),
                        write=rng.randrange(2))
            if number < 16:
                quad = Quad(qx=number, qy=3 * number, surface=number % 8, planes=3, write=number & 1)
            word = pack_quad(quad)
            if number % 7 == 3:
                word |= rng.randrange(1 << 31) << 49
            hash_en = number & 1
            desc = table[quad.surface]
            depth = burst_address(quad, DEPTH, desc, hash_en)
            stencil = burst_address(quad, STENCIL, desc, hash_en)
            handle.write(f"{word:020x} {hash_en} {steer(quad)} {depth:09x} {burst_bit(quad, DEPTH)} "
                         f"{stencil:09x} {burst_bit(quad, STENCIL):x} {pair_of(quad)} {meta_bit(quad):02x} "
                         f"{meta_read_address(quad, DEPTH, desc):09x} {meta_write_address(quad, DEPTH, desc):09x} "
                         f"{meta_read_address(quad, STENCIL, desc):09x} {meta_write_address(quad, STENCIL, desc):09x}\n")


if __name__ == "__main__":
    main()
