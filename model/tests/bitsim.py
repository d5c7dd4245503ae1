"""Bit-by-bit simulation of one entry, written from the formulas alone.

Values are 0, 1 or None (unknown). It shares no code with the model and is
slow, so it serves small cases only.
"""

CHAINS = 512


def prpg_next(state):
    return [state[(i + 1) % 32] ^ (state[0] if i in (0, 1, 21) else 0) for i in range(32)]


def phase_shifter(state):
    bits = []
    for j in range(64):
        t0 = j % 32
        h = j // 32
        t1 = (t0 + 9 + 2 * h) % 32
        t2 = (t0 + 20 + 5 * h) % 32
        bits.append(state[t0] ^ state[t1] ^ state[t2])
    return bits


def xor(*values):
    if any(value is None for value in values):
        return None
    result = 0
    for value in values:
        result ^= value
    return result


def conjunction(left, right):
    if left == 0 or right == 0:
        return 0
    if left is None or right is None:
        return None
    return 1


def misr_next(state, inputs):
    following = [xor(state[63], inputs[0])]
    for i in range(1, 64):
        feedback = state[63] if i in (1, 3, 4) else 0
        following.append(xor(state[i - 1], inputs[i], feedback))
    return following


def bits_of(value, width):
    return [value >> i & 1 for i in range(width)]


def value_of(bits):
    if any(bit is None for bit in bits):
        return None
    return sum(bit << i for i, bit in enumerate(bits))


def simulate(domain, length, patterns, seeds, masks, faults=(), x_value=lambda: None,
             start_value=lambda: None):
    """Signatures of each interval, None where a bank's signature is unknown.

    faults holds (capture, chain, flop) triples.
    """
    intervals = len(seeds)
    chains = [[start_value() for _ in range(length)] for _ in range(CHAINS)]
    misr = [[0] * 64 for _ in range(8)]
    signatures = [None] * intervals
    capture_number = 0

    def unload_and_load(generator, window):
        for _ in range(length):
            outputs = []
            for bank in range(8):
                outputs += phase_shifter(generator[bank])
            generator[:] = [prpg_next(state) for state in generator]
            unloaded = [chain[length - 1] for chain in chains]
            for c in range(CHAINS):
                chains[c] = [outputs[c]] + chains[c][:length - 1]
            if window is None:
                continue
            for bank in range(8):
                inputs = []
                for j in range(64):
                    masked = masks[window][bank] >> j & 1
                    inputs.append(0 if masked else unloaded[64 * bank + j])
                misr[bank] = misr_next(misr[bank], inputs)

    def close(window):
        signatures[window] = [value_of(misr[bank]) for bank in range(8)]

    for i in range(intervals):
        generator = [bits_of(seed, 32) for seed in seeds[i]]
        for p in range(patterns):
            # window i holds patterns 1 to P-1 of interval i and pattern 0 of interval i+1
            if p == 0 and i == 0:
                window = None
            elif p == 0:
                window = i - 1
            else:
                window = i
            starts_window = window is not None and (p == 1 or (p == 0 and patterns == 1))
            if starts_window:
                misr = [[0] * 64 for _ in range(8)]
            unload_and_load(generator, window)
            if window is not None and p == 0:
                close(window)

            before = [chain[:] for chain in chains]
            for c in range(CHAINS):
                if (37 * c + domain) % 64 == 0:
                    chains[c] = [x_value() for _ in range(length)]
                    continue
                for q in range(length):
                    chains[c][q] = xor(before[c][q], before[(c + 1) % CHAINS][q],
                                       conjunction(before[(c + 5) % CHAINS][(q + 1) % length],
                                                   before[(c + 9) % CHAINS][q]))
            for capture, chain, flop in faults:
                if capture == capture_number:
                    chains[chain][flop] = xor(chains[chain][flop], 1)
            capture_number += 1

    if patterns == 1:
        misr = [[0] * 64 for _ in range(8)]
    unload_and_load(generator, intervals - 1)
    close(intervals - 1)
    return signatures
