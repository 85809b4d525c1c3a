#include "fp64.h"

#define SIGN_BIT  0x8000000000000000ull
#define EXP_MASK  0x7FF0000000000000ull
#define FRAC_MASK 0x000FFFFFFFFFFFFFull
#define QUIET_BIT 0x0008000000000000ull
#define HIDDEN_BIT (1ull << 52)

static bool is_nan(uint64_t x)
{
    return (x & EXP_MASK) == EXP_MASK && (x & FRAC_MASK) != 0;
}

static bool is_signaling(uint64_t x)
{
    return is_nan(x) && (x & QUIET_BIT) == 0;
}

static bool is_inf(uint64_t x)
{
    return (x & ~SIGN_BIT) == EXP_MASK;
}

static bool is_zero(uint64_t x)
{
    return (x & ~SIGN_BIT) == 0;
}

uint64_t fp64_add(uint64_t a, uint64_t b, unsigned *flags)
{
    /* nan and infinity */
    if (is_nan(a) || is_nan(b)) {
        if (is_signaling(a) || is_signaling(b))
            *flags |= FLAG_NV;
        return FP64_CANONICAL_NAN;
    }
    if (is_inf(a) && is_inf(b) && ((a ^ b) & SIGN_BIT)) {
        *flags |= FLAG_NV;
        return FP64_CANONICAL_NAN;
    }
    if (is_inf(a))
        return a;
    if (is_inf(b))
        return b;

    /* zeros: the sum of two zeros is -0 only when both are -0 */
    if (is_zero(a) && is_zero(b))
        return a & b;
    if (is_zero(a))
        return b;
    if (is_zero(b))
        return a;

    /* a takes the larger magnitude */
    if ((a & ~SIGN_BIT) < (b & ~SIGN_BIT)) {
        uint64_t swap = a;
        a = b;
        b = swap;
    }
    uint64_t sign = a & SIGN_BIT;
    bool subtract = ((a ^ b) & SIGN_BIT) != 0;

    /* unpack with three extra bits below the lsb */
    int exp_a = (int)((a >> 52) & 0x7FF);
    int exp_b = (int)((b >> 52) & 0x7FF);
    uint64_t sig_a = a & FRAC_MASK;
    uint64_t sig_b = b & FRAC_MASK;
    if (exp_a)
        sig_a |= HIDDEN_BIT;
    else
        exp_a = 1;
    if (exp_b)
        sig_b |= HIDDEN_BIT;
    else
        exp_b = 1;
    sig_a <<= 3;
    sig_b <<= 3;

    /* align, jamming shifted-out bits into bit 0 */
    int shift = exp_a - exp_b;
    if (shift > 55) {
        sig_b = 1;
    } else if (shift > 0) {
        uint64_t lost = sig_b & ((1ull << shift) - 1);
        sig_b = (sig_b >> shift) | (lost != 0);
    }

    uint64_t sig = subtract ? sig_a - sig_b : sig_a + sig_b;
    int exp = exp_a;
    if (sig == 0)
        return 0;

    /* normalize */
    if (sig >> 56) {
        sig = (sig >> 1) | (sig & 1);
        exp++;
    }
    while (!(sig >> 55) && exp > 1) {
        sig <<= 1;
        exp--;
    }
    bool tiny = !(sig >> 55);

    /* round to nearest even */
    unsigned round_bits = (unsigned)(sig & 7);
    sig >>= 3;
    if (round_bits > 4 || (round_bits == 4 && (sig & 1)))
        sig++;
    if (sig >> 53) {
        sig >>= 1;
        exp++;
    }

    if (exp >= 0x7FF) {
        *flags |= FLAG_OF | FLAG_NX;
        return sign | EXP_MASK;
    }
    if (round_bits)
        *flags |= FLAG_NX;
    if (tiny && round_bits)
        *flags |= FLAG_UF;

    uint64_t exp_field = (sig & HIDDEN_BIT) ? (uint64_t)exp : 0;
    return sign | (exp_field << 52) | (sig & FRAC_MASK);
}

struct operand operand_add(struct operand a, struct operand b, unsigned *flags)
{
    if (a.null)
        return b;
    if (b.null)
        return a;
    struct operand sum = { fp64_add(a.bits, b.bits, flags), false };
    return sum;
}
