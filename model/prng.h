#ifndef PRNG_H
#define PRNG_H

#include <stdint.h>

/* splitmix64, so every file is reproducible from its seed on any host */
static inline uint64_t prng_next(uint64_t *state)
{
    uint64_t z = (*state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static inline unsigned prng_below(uint64_t *state, unsigned limit)
{
    return (unsigned)(prng_next(state) % limit);
}

#endif
