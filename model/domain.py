from functools import cache

import numpy as np

CHAINS = 512
BANKS = 8
BANK_WIDTH = 64
DOMAINS = 4


def is_x_source(domain, chain):
    return (37 * chain + domain) % 64 == 0


@cache
def x_sources(domain):
    return tuple(chain for chain in range(CHAINS) if is_x_source(domain, chain))


def x_mask(domain):
    """Bank mask of the X-source channel, which sits at the same place in every bank."""
    return 1 << (x_sources(domain)[0] % BANK_WIDTH)


def capture(chains, domain, rng):
    """Response of the capture function to the contents chains[c, q].

    X-source chains take random values from rng.
    """
    right = np.roll(chains, -1, axis=0)
    fifth = np.roll(np.roll(chains, -5, axis=0), -1, axis=1)
    ninth = np.roll(chains, -9, axis=0)
    response = chains ^ right ^ (fifth & ninth)
    sources = x_sources(domain)
    shape = (len(sources), chains.shape[1])
    response[list(sources), :] = rng.integers(0, 2, size=shape, dtype=np.uint8)
    return response


class Domain:
    """512 scan chains of one clock domain, flop 0 first, as the testbenches model them."""

    def __init__(self, domain, chain_length, rng=None):
        self.domain = domain
        self.chain_length = chain_length
        self.rng = np.random.default_rng(rng)
        self.chains = self.rng.integers(0, 2, size=(CHAINS, chain_length), dtype=np.uint8)

    def shift(self, chan_out):
        """One shift of every chain; returns the unloaded bits (chan_in before the edge)."""
        unloaded = self.chains[:, -1].copy()
        self.chains[:, 1:] = self.chains[:, :-1].copy()
        self.chains[:, 0] = np.asarray(chan_out, dtype=np.uint8)
        return unloaded

    def shift_pattern(self, chan_out):
        """L shifts at once, chan_out[k] driven at shift k; returns the L unloads."""
        chan_out = np.asarray(chan_out, dtype=np.uint8)
        if chan_out.shape != (self.chain_length, CHAINS):
            raise ValueError("one row of 512 channel bits for each shift of a pattern")
        unloaded = self.chains[:, ::-1].T.copy()
        self.chains = chan_out[::-1].T.copy()
        return unloaded

    def capture(self):
        self.chains = capture(self.chains, self.domain, self.rng)

    def invert(self, chain, flop):
        self.chains[chain, flop] ^= 1
