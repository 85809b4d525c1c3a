#ifndef FP64_H
#define FP64_H

#include <stdbool.h>
#include <stdint.h>

enum {
    FLAG_NX = 1u << 0,
    FLAG_UF = 1u << 1,
    FLAG_OF = 1u << 2,
    FLAG_DZ = 1u << 3,
    FLAG_NV = 1u << 4,
};

#define FP64_CANONICAL_NAN 0x7FF8000000000000ull

struct operand {
    uint64_t bits;
    bool null;
};

uint64_t fp64_add(uint64_t a, uint64_t b, unsigned *flags);
struct operand operand_add(struct operand a, struct operand b, unsigned *flags);

#endif
