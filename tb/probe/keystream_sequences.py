#!/usr/bin/env python3
"""Writes random TLP sequences for the sequence test: bursts of short writes, long writes that leave
the pipelines behind, group members and TLPs whose link pauses after the header."""
import random
import sys

def mixed(rng):
    items = []
    for _ in range(rng.randint(6, 30)):
        item = rng.choice(['w1', 'w1', 'w1', 'w1', 'w1', 'w2', 'w5', 'w8', 'w64', 'w64', 'w64', 'r1', 'c1', 'c4',
                           'm1', 'm2'])
        if rng.random() < 0.4:
            item += '@%d' % rng.randint(4, 7)
        if rng.random() < 0.15:
            item += '!%d' % rng.choice([20, 40, 80, 150, 300])
        if rng.random() < 0.1 and item[0] in 'wc':
            item += '/40'
        items.append(item)
        if item[0] == 'm':
            items.append('w1')
    return items

def paused(rng):
    items = ['w1'] * rng.randint(0, 3) + ['w64'] * rng.randint(1, 3) + ['w5'] * rng.randint(0, 2)
    if rng.random() < 0.5:
        items += ['m%d@%d' % (rng.choice([1, 1, 2, 5]), rng.randint(4, 7))] * rng.randint(1, 3)
        items.append('w%d@%d!%d' % (rng.choice([1, 2, 5]), rng.randint(4, 7), rng.choice([20, 30, 40, 60, 100])))
    else:
        items.append('w%d@%d!%d' % (rng.choice([1, 2, 5, 8]), rng.randint(5, 7), rng.choice([20, 30, 40, 60, 100])))
    items += [rng.choice(['w1', 'w1', 'w2', 'r1', 'c1'])] * rng.randint(3, 8)
    return items

count = int(sys.argv[1]) if len(sys.argv) > 1 else 150
rng = random.Random(96)
for number in range(count):
    print(','.join(mixed(rng) if number % 2 == 0 else paused(rng)))
