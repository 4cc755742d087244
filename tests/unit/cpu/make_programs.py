#!/usr/bin/env python3
"""Builds the directed and random CPU programs and runs each on the instruction-set model."""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import random_program  # noqa: E402
import rv32_model  # noqa: E402

IMAGE_BYTES = 16 * 1024
HERE = os.path.dirname(os.path.abspath(__file__))
CC = 'riscv64-unknown-elf-gcc'
OBJCOPY = 'riscv64-unknown-elf-objcopy'


def build(source, out_dir, name):
    elf = os.path.join(out_dir, name + '.elf')
    binary = os.path.join(out_dir, name + '.bin')
    subprocess.run([CC, '-march=rv32im', '-mabi=ilp32', '-nostdlib', '-nostartfiles', '-I', HERE,
                    '-T', os.path.join(HERE, 'link.ld'), '-o', elf, source], check=True)
    subprocess.run([OBJCOPY, '-O', 'binary', '--only-section=.text', '--only-section=.data', elf, binary],
                   check=True)
    with open(binary, 'rb') as handle:
        image = handle.read()
    if len(image) > IMAGE_BYTES:
        raise SystemExit('%s: image of %d bytes is larger than %d' % (name, len(image), IMAGE_BYTES))
    return image + bytes(IMAGE_BYTES - len(image))


def write_words(path, data):
    with open(path, 'w') as handle:
        for i in range(0, len(data), 4):
            handle.write('%08x\n' % int.from_bytes(data[i:i + 4], 'little'))


def run_model(image, out_dir, name):
    machine = rv32_model.Machine(image)
    machine.run()
    write_words(os.path.join(out_dir, name + '.hex'), image)
    write_words(os.path.join(out_dir, name + '.mem'), machine.memory[:IMAGE_BYTES])
    with open(os.path.join(out_dir, name + '.exp'), 'w') as handle:
        handle.write('%d %08x %d %d\n' % (machine.cause, machine.pc, len(machine.bus_writes),
                                          len(machine.bus_reads)))
        for address, value in machine.bus_writes:
            handle.write('%04x %08x\n' % (address, value))
    return machine


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cases', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--random', type=int, default=0)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--length', type=int, default=300)
    parser.add_argument('--fault', choices=rv32_model.FAULTS)
    args = parser.parse_args()
    rv32_model.fault = args.fault
    os.makedirs(args.out, exist_ok=True)

    names = []
    for source in sorted(os.listdir(args.cases)):
        if source.endswith('.S'):
            name = source[:-2]
            image = build(os.path.join(args.cases, source), args.out, name)
            machine = run_model(image, args.out, name)
            names.append(name)
            print('%-32s cause %2d at %08x, %5d instructions, %3d bus writes' %
                  (name, machine.cause, machine.pc, machine.instret, len(machine.bus_writes)))

    generator = random.Random(args.seed)
    for index in range(args.random):
        name = 'random_%03d' % index
        source = os.path.join(args.out, name + '.S')
        with open(source, 'w') as handle:
            handle.write(random_program.generate(generator, args.length))
        image = build(source, args.out, name)
        machine = run_model(image, args.out, name)
        names.append(name)
    if args.random:
        print('%d random programs, seed %d' % (args.random, args.seed))

    with open(os.path.join(args.out, 'programs.list'), 'w') as handle:
        for name in names:
            handle.write(name + '\n')


if __name__ == '__main__':
    main()
