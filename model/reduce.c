#include <stdlib.h>

#include "reduce.h"

const struct beat *reduction_beat(const struct reduction *reduction, unsigned index)
{
    return reduction->repeat ? &reduction->beat[0] : &reduction->beat[index];
}

static struct operand element(const struct beat *beat, unsigned lane)
{
    struct operand value = { beat->element[lane], false };
    if (!(beat->mask >> lane & 1)) {
        value.bits = 0;
        value.null = true;
    }
    return value;
}

struct operand beat_sum(const struct beat *beat, unsigned *flags)
{
    struct operand sum = { 0, true };

    for (unsigned pair = 0; pair < LANES / 2; pair++) {
        struct operand both = operand_add(element(beat, 2 * pair), element(beat, 2 * pair + 1), flags);
        sum = operand_add(sum, both, flags);
    }
    return sum;
}

static struct result reduce_ordered(const struct reduction *reduction)
{
    struct operand sum = { reduction->seed, false };
    unsigned flags = 0;

    for (unsigned b = 0; b < reduction->beats; b++) {
        const struct beat *beat = reduction_beat(reduction, b);
        for (unsigned lane = 0; lane < LANES; lane++)
            sum = operand_add(sum, element(beat, lane), &flags);
    }
    struct result result = { sum.bits, flags };
    return result;
}

static struct result reduce_tree(const struct reduction *reduction)
{
    unsigned count = reduction->beats < TREE_BEAT_LIMIT ? reduction->beats : TREE_BEAT_LIMIT;
    struct operand *level = malloc(count * sizeof *level);
    unsigned flags = 0;

    for (unsigned b = 0; b < count; b++)
        level[b] = beat_sum(reduction_beat(reduction, b), &flags);

    /* pair each level in beat order; an odd last value moves up unchanged */
    while (count > 1) {
        unsigned next = 0;
        for (unsigned j = 0; j + 1 < count; j += 2)
            level[next++] = operand_add(level[j], level[j + 1], &flags);
        if (count & 1)
            level[next++] = level[count - 1];
        count = next;
    }

    struct operand seed = { reduction->seed, false };
    struct operand sum = operand_add(seed, level[0], &flags);
    free(level);

    struct result result = { sum.bits, flags };
    return result;
}

struct result reduce(const struct reduction *reduction)
{
    if (reduction->mode == MODE_TREE)
        return reduce_tree(reduction);
    return reduce_ordered(reduction);
}
