#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <xmmintrin.h>

#include "fp64.h"
#include "host_add.h"
#include "prng.h"

#define RANDOM_PAIRS 4000000

static const uint64_t special[] = {
    0x0000000000000000ull, 0x8000000000000000ull,
    0x0000000000000001ull, 0x8000000000000001ull,
    0x0000000000000002ull, 0x0000000000000003ull,
    0x000FFFFFFFFFFFFFull, 0x800FFFFFFFFFFFFFull,
    0x0008000000000000ull, 0x800FFFFFFFFFFFFEull,
    0x0010000000000000ull, 0x8010000000000000ull,
    0x0010000000000001ull, 0x8010000000000001ull,
    0x001FFFFFFFFFFFFFull, 0x0020000000000000ull,
    0x3FF0000000000000ull, 0xBFF0000000000000ull,
    0x3FF0000000000001ull, 0xBFF0000000000001ull,
    0x3FEFFFFFFFFFFFFFull, 0xBFEFFFFFFFFFFFFFull,
    0x3FF8000000000000ull, 0x3CA0000000000000ull,
    0xBCA0000000000000ull, 0x3CA0000000000001ull,
    0x3C90000000000000ull, 0x4340000000000000ull,
    0x4330000000000000ull, 0xC330000000000001ull,
    0x7FEFFFFFFFFFFFFFull, 0xFFEFFFFFFFFFFFFFull,
    0x7FEFFFFFFFFFFFFEull, 0xFFEFFFFFFFFFFFFEull,
    0x7CA0000000000000ull, 0x7C90000000000000ull,
    0x7FE0000000000000ull, 0xFFE0000000000000ull,
    0x7FF0000000000000ull, 0xFFF0000000000000ull,
    0x7FF8000000000000ull, 0xFFF8000000000000ull,
    0x7FF8000000000001ull, 0x7FFFFFFFFFFFFFFFull,
    0xFFFFFFFFFFFFFFFFull, 0x7FFC000000000000ull,
    0x7FF0000000000001ull, 0xFFF0000000000001ull,
    0x7FF4000000000000ull, 0x7FF7FFFFFFFFFFFFull,
};
#define SPECIAL_COUNT (sizeof special / sizeof special[0])

static long checked;
static long mismatches;
static long seen_invalid;
static long seen_overflow;
static long seen_subnormal;
static long seen_cancel;
static long seen_inexact;

static void compare(uint64_t a, uint64_t b)
{
    unsigned model_flags = 0;
    unsigned host_flags = 0;
    uint64_t model_sum = fp64_add(a, b, &model_flags);
    uint64_t host_sum = host_add(a, b, &host_flags);

    checked++;
    seen_invalid += (host_flags & FLAG_NV) != 0;
    seen_overflow += (host_flags & FLAG_OF) != 0;
    seen_subnormal += (host_sum & 0x7FF0000000000000ull) == 0 && (host_sum & 0x000FFFFFFFFFFFFFull) != 0;
    seen_cancel += host_sum == 0 && (a ^ b) >> 63;
    seen_inexact += (host_flags & FLAG_NX) != 0;
    if (model_sum == host_sum && model_flags == host_flags)
        return;
    if (mismatches < 20)
        printf("mismatch %016" PRIx64 " + %016" PRIx64 ": model %016" PRIx64 " flags %02x, host %016" PRIx64
               " flags %02x\n", a, b, model_sum, model_flags, host_sum, host_flags);
    mismatches++;
}

static uint64_t make_value(uint64_t sign, int exp, uint64_t frac)
{
    return (sign << 63) | ((uint64_t)exp << 52) | (frac & 0x000FFFFFFFFFFFFFull);
}

/* mantissas that reach ties, carries and long borrows */
static uint64_t random_frac(uint64_t *state)
{
    uint64_t bits = prng_next(state);
    switch (prng_below(state, 6)) {
    case 0:
        return bits;
    case 1:
        return bits & prng_next(state) & prng_next(state);
    case 2:
        return bits | prng_next(state) | prng_next(state);
    case 3:
        return 1ull << prng_below(state, 52);
    case 4:
        return 0x000FFFFFFFFFFFFFull >> prng_below(state, 53);
    default:
        return bits << prng_below(state, 53);
    }
}

static void random_pair(uint64_t *state, uint64_t *a, uint64_t *b)
{
    uint64_t sign_a = prng_next(state) & 1;
    uint64_t sign_b = prng_next(state) & 1;
    int exp_a = 1 + (int)prng_below(state, 2046);
    int delta;

    switch (prng_below(state, 8)) {
    case 0:
        *a = prng_next(state);
        *b = prng_next(state);
        return;
    case 1:
        delta = (int)prng_below(state, 7) - 3;
        break;
    case 2: {
        static const int far[] = { 0, 1, 2, 3, 52, 53, 54, 55, 56, 57, 60, 64, 1000 };
        delta = -far[prng_below(state, sizeof far / sizeof far[0])];
        break;
    }
    case 3:
        /* near cancellation */
        *a = make_value(sign_a, exp_a, random_frac(state));
        *b = (*a ^ 0x8000000000000000ull) + (int64_t)prng_below(state, 9) - 4;
        return;
    case 4:
        exp_a = (int)prng_below(state, 3);
        delta = -(int)prng_below(state, 3);
        break;
    case 5:
        exp_a = 2040 + (int)prng_below(state, 7);
        delta = -(int)prng_below(state, 60);
        break;
    case 6:
        *a = special[prng_below(state, SPECIAL_COUNT)];
        *b = make_value(sign_b, (int)prng_below(state, 2048), random_frac(state));
        if (prng_next(state) & 1) {
            uint64_t swap = *a;
            *a = *b;
            *b = swap;
        }
        return;
    default:
        delta = -(int)prng_below(state, 120);
        break;
    }

    int exp_b = exp_a + delta;
    if (exp_b < 0)
        exp_b = 0;
    if (exp_b > 2046)
        exp_b = 2046;
    *a = make_value(sign_a, exp_a, random_frac(state));
    *b = make_value(sign_b, exp_b, random_frac(state));
}

static void check_nulls(uint64_t *state)
{
    long null_checked = 0;
    long null_failed = 0;

    for (int i = 0; i < 100000; i++) {
        uint64_t x = (i & 1) ? special[prng_below(state, SPECIAL_COUNT)] : prng_next(state);
        struct operand value = { x, false };
        struct operand null = { 0, true };
        unsigned flags = 0;
        struct operand left = operand_add(null, value, &flags);
        struct operand right = operand_add(value, null, &flags);
        struct operand both = operand_add(null, null, &flags);

        null_checked++;
        if (left.null || right.null || left.bits != x || right.bits != x || !both.null || flags != 0) {
            if (null_failed < 5)
                printf("null mismatch with %016" PRIx64 "\n", x);
            null_failed++;
        }
    }
    printf("null operands: %ld checked, %ld mismatches\n", null_checked, null_failed);
    mismatches += null_failed;
}

int main(void)
{
    uint64_t state = 0x7652454443415345ull;

    if (_mm_getcsr() & 0x8040) {
        printf("FAIL: flush-to-zero or denormals-are-zero is set on the host\n");
        return 1;
    }

    /* special operands, every ordered pair */
    for (unsigned i = 0; i < SPECIAL_COUNT; i++)
        for (unsigned j = 0; j < SPECIAL_COUNT; j++)
            compare(special[i], special[j]);
    printf("special pairs: %ld checked, %ld mismatches\n", checked, mismatches);

    /* exponent differences 0, 1, 2, 53, 54 and 1000 */
    static const int difference[] = { 0, 1, 2, 53, 54, 1000 };
    long before = checked;
    long failed_before = mismatches;
    for (unsigned d = 0; d < sizeof difference / sizeof difference[0]; d++) {
        for (int i = 0; i < 20000; i++) {
            int exp_a = difference[d] + 1 + (int)prng_below(&state, 2046 - difference[d]);
            int exp_b = exp_a - difference[d];
            uint64_t a = make_value(prng_next(&state) & 1, exp_a, random_frac(&state));
            uint64_t b = make_value(prng_next(&state) & 1, exp_b, random_frac(&state));
            compare(a, b);
            compare(b, a);
        }
    }
    printf("exponent differences: %ld checked, %ld mismatches\n", checked - before, mismatches - failed_before);

    /* ties, cancellation and overflow at fixed points */
    static const uint64_t fixed[][2] = {
        { 0x3FF0000000000000ull, 0x3CA0000000000000ull },
        { 0x3FF0000000000001ull, 0x3CA0000000000000ull },
        { 0x3FF0000000000000ull, 0x3CA0000000000001ull },
        { 0x3FF0000000000000ull, 0xBC90000000000000ull },
        { 0x3FF0000000000001ull, 0xBFF0000000000000ull },
        { 0x0010000000000000ull, 0x800FFFFFFFFFFFFFull },
        { 0x7FEFFFFFFFFFFFFFull, 0x7FEFFFFFFFFFFFFFull },
        { 0x7FEFFFFFFFFFFFFFull, 0x7C90000000000000ull },
        { 0x7FEFFFFFFFFFFFFFull, 0x7CA0000000000000ull },
        { 0x7FEFFFFFFFFFFFFFull, 0x7C9FFFFFFFFFFFFFull },
        { 0xFFEFFFFFFFFFFFFFull, 0xFCA0000000000000ull },
        { 0x4340000000000000ull, 0x3FF0000000000000ull },
        { 0x4340000000000000ull, 0x3FF8000000000000ull },
        { 0x4340000000000001ull, 0x3FF0000000000000ull },
    };
    before = checked;
    failed_before = mismatches;
    for (unsigned i = 0; i < sizeof fixed / sizeof fixed[0]; i++) {
        compare(fixed[i][0], fixed[i][1]);
        compare(fixed[i][1], fixed[i][0]);
    }
    printf("fixed cases: %ld checked, %ld mismatches\n", checked - before, mismatches - failed_before);

    /* random pairs */
    before = checked;
    failed_before = mismatches;
    for (long i = 0; i < RANDOM_PAIRS; i++) {
        uint64_t a;
        uint64_t b;
        random_pair(&state, &a, &b);
        compare(a, b);
    }
    printf("random pairs: %ld checked, %ld mismatches\n", checked - before, mismatches - failed_before);

    check_nulls(&state);

    printf("results seen: %ld invalid, %ld overflow, %ld subnormal, %ld cancelled to +0, %ld inexact\n",
           seen_invalid, seen_overflow, seen_subnormal, seen_cancel, seen_inexact);
    printf("%s: %ld adds checked, %ld mismatches\n", mismatches ? "FAIL" : "PASS", checked, mismatches);
    return mismatches ? 1 : 0;
}
