#!/usr/bin/env python3
"""Writes eco_same_slot_resets.txt: same-slot reads and writes around configuration packets,
an initialization and each reset, with fixed pseudo-random data."""
import os
import random

random.seed(7)


def data():
    return '%030x' % random.getrandbits(120)


def around(token, base, label):
    lines = [f"# {label}, starting 14 slots after its line, with a read and a",
             "# write of one index on each pair of ports in every slot around it",
             f"{token} q=4"]
    for k in range(24):
        index = base + 2 * k
        read, write = k % 2, (k // 2) % 2
        lines.append(f"r{read}={index:03x} w{write}={index:03x}:{data()} "
                     f"r{1 - read}={index + 1:03x} w{1 - write}={index + 1:03x}:{data()}")
    lines.append("q=16 y")
    lines += [f"r0={base + 2 * k:03x} r1={base + 2 * k + 1:03x}" for k in range(24)]
    return lines


lines = ["# written by tests/cases/eco_same_slot_resets.py",
         "# same-slot forwarding around configuration packets, an initialization and each reset",
         "# register accesses on port 0 in the slot of a table write and read with equal index values: the table",
         "# read is forwarded from the table write, and the register accesses are independent of both",
         f"k0=003:0 r1=003 w1=003:{data()}",
         f"c0=005 r1=005 w1=005:{data()}",
         "r0=003 r1=005 c0=003",
         "# an INIT command on port 0 with a table write and both reads of its index on port 1: the reads return the",
         "# write, which the initialization then clears",
         f"r0=00a r1=00a k0=001:0 w1=00a:{data()} y",
         "r0=00a r1=00a"]
lines += around('b=2', 0x600, 'bank reset of one slot from a slot edge')
lines += around('b=5', 0x700, 'bank reset of five clk_bank cycles from a slot edge')
lines += around('m=3', 0x800, 'bank reset of three clk_bank cycles from a mid-slot edge')
lines += around('s=2', 0x900, 'slot reset of one slot')
lines += around('s=3', 0xa00, 'slot reset of three clk_bank cycles')

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), 'eco_same_slot_resets.txt'), 'w') as out:
    out.write("\n".join(lines) + "\n")
