#ifndef REDUCE_H
#define REDUCE_H

#include <stdbool.h>
#include <stdint.h>

#include "fp64.h"

#define LANES 16
#define TREE_BEAT_LIMIT 4096

enum mode {
    MODE_ORDERED = 0,
    MODE_TREE = 1,
};

struct beat {
    uint16_t mask;
    uint64_t element[LANES];
};

/* a repeated record stores one beat and uses it for every beat */
struct reduction {
    enum mode mode;
    unsigned beats;
    bool repeat;
    uint64_t seed;
    const struct beat *beat;
};

struct result {
    uint64_t value;
    unsigned flags;
};

const struct beat *reduction_beat(const struct reduction *reduction, unsigned index);
struct operand beat_sum(const struct beat *beat, unsigned *flags);
struct result reduce(const struct reduction *reduction);

#endif
