#include <fenv.h>
#include <string.h>

#include "fp64.h"
#include "host_add.h"

#if !defined(__SSE2_MATH__)
#error "the host add must use SSE2 binary64 arithmetic"
#endif

uint64_t host_add(uint64_t a, uint64_t b, unsigned *flags)
{
    volatile double x;
    volatile double y;
    volatile double sum;
    double value;
    uint64_t bits;

    memcpy(&value, &a, sizeof value);
    x = value;
    memcpy(&value, &b, sizeof value);
    y = value;

    feclearexcept(FE_ALL_EXCEPT);
    sum = x + y;
    int raised = fetestexcept(FE_ALL_EXCEPT);

    value = sum;
    memcpy(&bits, &value, sizeof bits);
    if ((bits & 0x7FF0000000000000ull) == 0x7FF0000000000000ull && (bits & 0x000FFFFFFFFFFFFFull))
        bits = FP64_CANONICAL_NAN;

    if (raised & FE_INVALID)
        *flags |= FLAG_NV;
    if (raised & FE_DIVBYZERO)
        *flags |= FLAG_DZ;
    if (raised & FE_OVERFLOW)
        *flags |= FLAG_OF;
    if (raised & FE_UNDERFLOW)
        *flags |= FLAG_UF;
    if (raised & FE_INEXACT)
        *flags |= FLAG_NX;
    return bits;
}
