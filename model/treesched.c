#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fp64.h"
#include "prng.h"
#include "reduce.h"

#define RING_LAP 72
#define TOP_LEVEL 13
#define COMBINE_LEVELS 12
#define LEVEL_DEPTH 3
#define LEVEL_ROOM 16
#define BEAT_BUFFER 128
#define INTAKE_DELAY 5
#define MAX_LEFTOVERS 12
#define ARRIVAL_WINDOW 256
#define STORE_ENTRIES 56

enum slot_kind {
    SLOT_NONE,
    SLOT_BEAT,
    SLOT_COMBINE,
    SLOT_FINISH,
    SLOT_SEED,
};

enum hold_rule {
    HOLD_FREE,
    HOLD_COMMITTED,
};

enum hold_point {
    HOLD_AT_INTAKE,
    HOLD_AT_SLOT,
};

struct settings {
    int delay;
    int offset;
    int store_size;
    int hold_bound;
    enum hold_rule rule;
    enum hold_point point;
    int waiting_trees;
};

struct tree {
    struct reduction reduction;
    struct result expected;
    unsigned beats;
    int injected;
    int closed;
    int done;
    unsigned leftovers;
    int acc_present;
    int acc_level;
    struct operand acc;
    unsigned acc_flags;
    int leftover_present[TOP_LEVEL + 1];
    struct operand leftover[TOP_LEVEL + 1];
    unsigned leftover_flags[TOP_LEVEL + 1];
};

struct level_entry {
    int tree;
    unsigned start;
    struct operand value;
    unsigned flags;
};

struct level_fifo {
    struct level_entry entry[LEVEL_ROOM];
    int count;
};

struct slot {
    enum slot_kind kind;
    int tree;
    int level;
    unsigned start;
    struct operand value;
    unsigned flags;
};

struct stats {
    int store_peak;
    int level_peak;
    int level_total_peak;
    long cycles;
    long beats_injected;
    long window_beats;
    long window_cycles;
    long holds;
    int mismatches;
    int overflow;
};

struct machine {
    const struct settings *settings;
    struct tree *trees;
    int tree_count;
    struct level_fifo level[TOP_LEVEL + 1];
    struct slot arrival[ARRIVAL_WINDOW];
    int beat_queue_tree[BEAT_BUFFER];
    unsigned beat_queue_index[BEAT_BUFFER];
    long beat_queue_ready[BEAT_BUFFER];
    int beat_queue_head;
    int beat_queue_count;
    long beat_release[ARRIVAL_WINDOW];
    int beat_buffer_used;
    int store_used;
    int committed;
    int waiting;
    int next_tree;
    unsigned next_beat;
    int first_unfinished;
    struct stats stats;
};

static int popcount(unsigned x)
{
    return __builtin_popcount(x);
}

/* a level value covers beats start .. start + 2^(level-1) - 1 */
static int is_leftover(int level, unsigned start, unsigned beats)
{
    unsigned size = 1u << (level - 1);
    return start % (2 * size) == 0 && start + size <= beats && beats < start + 2 * size;
}

static int lowest_leftover_level(unsigned beats)
{
    return __builtin_ctz(beats) + 1;
}

static void store_count(struct machine *machine, int change)
{
    machine->store_used += change;
    if (machine->store_used > machine->stats.store_peak)
        machine->stats.store_peak = machine->store_used;
    if (machine->settings->store_size && machine->store_used > machine->settings->store_size)
        machine->stats.overflow = 1;
}

static void store_leftover(struct machine *machine, int index, int level, struct operand value, unsigned flags)
{
    struct tree *tree = &machine->trees[index];

    if (level == lowest_leftover_level(tree->beats)) {
        tree->acc = value;
        tree->acc_flags = flags;
        tree->acc_level = level;
        tree->acc_present = 1;
        tree->leftovers = 1;
    } else {
        tree->leftover[level] = value;
        tree->leftover_flags[level] = flags;
        tree->leftover_present[level] = 1;
    }
    store_count(machine, 1);
}

static void level_push(struct machine *machine, int index, int level, unsigned start, struct operand value,
                       unsigned flags)
{
    struct level_fifo *fifo = &machine->level[level];
    int total = 0;

    if (level > COMBINE_LEVELS || fifo->count == LEVEL_ROOM) {
        fprintf(stderr, "level %d has no room\n", level);
        exit(2);
    }
    struct level_entry entry = { index, start, value, flags };
    fifo->entry[fifo->count++] = entry;
    if (fifo->count > machine->stats.level_peak)
        machine->stats.level_peak = fifo->count;
    for (int i = 1; i <= COMBINE_LEVELS; i++)
        total += machine->level[i].count;
    if (total > machine->stats.level_total_peak)
        machine->stats.level_total_peak = total;
}

static void place_level_value(struct machine *machine, int index, int level, unsigned start, struct operand value,
                              unsigned flags)
{
    struct tree *tree = &machine->trees[index];

    if (tree->closed && is_leftover(level, start, tree->beats))
        store_leftover(machine, index, level, value, flags);
    else
        level_push(machine, index, level, start, value, flags);
}

/* the open tree owns the tail of every level, so its leftovers leave from there */
static void close_tree(struct machine *machine, int index)
{
    struct tree *tree = &machine->trees[index];

    tree->closed = 1;
    for (int level = 1; level <= COMBINE_LEVELS; level++) {
        struct level_fifo *fifo = &machine->level[level];
        if (fifo->count == 0)
            continue;
        struct level_entry *tail = &fifo->entry[fifo->count - 1];
        if (tail->tree == index && is_leftover(level, tail->start, tree->beats)) {
            fifo->count--;
            store_leftover(machine, index, level, tail->value, tail->flags);
        }
    }
}

static int hold_first_beat(const struct machine *machine, int need)
{
    const struct settings *settings = machine->settings;

    if (!settings->store_size)
        return 0;
    if (settings->rule == HOLD_FREE)
        return settings->store_size - machine->store_used < settings->hold_bound;
    return machine->committed + need > settings->store_size;
}

static void intake(struct machine *machine, long cycle)
{
    if (machine->next_tree >= machine->tree_count || machine->beat_buffer_used >= BEAT_BUFFER)
        return;

    struct tree *tree = &machine->trees[machine->next_tree];
    if (machine->next_beat == 0) {
        int need = tree->beats == 1 ? 1 : MAX_LEFTOVERS;
        if (machine->settings->waiting_trees && machine->waiting >= machine->settings->waiting_trees) {
            machine->stats.holds++;
            return;
        }
        if (machine->settings->point == HOLD_AT_INTAKE && hold_first_beat(machine, need)) {
            machine->stats.holds++;
            return;
        }
        if (machine->settings->point == HOLD_AT_INTAKE)
            machine->committed += need;
        machine->waiting++;
    }

    int tail = (machine->beat_queue_head + machine->beat_queue_count) % BEAT_BUFFER;
    machine->beat_queue_tree[tail] = machine->next_tree;
    machine->beat_queue_index[tail] = machine->next_beat;
    machine->beat_queue_ready[tail] = cycle + INTAKE_DELAY;
    machine->beat_queue_count++;
    machine->beat_buffer_used++;

    if (++machine->next_beat == tree->beats) {
        if (machine->settings->point == HOLD_AT_INTAKE && tree->beats > 1)
            machine->committed += popcount(tree->beats) - MAX_LEFTOVERS;
        else if (tree->injected)
            machine->committed += popcount(tree->beats) - MAX_LEFTOVERS;
        close_tree(machine, machine->next_tree);
        machine->next_tree++;
        machine->next_beat = 0;
    }
}

static void arrive(struct machine *machine, struct slot *slot)
{
    struct tree *tree = &machine->trees[slot->tree];

    switch (slot->kind) {
    case SLOT_BEAT:
        place_level_value(machine, slot->tree, 1, slot->start, slot->value, slot->flags);
        break;
    case SLOT_COMBINE:
        place_level_value(machine, slot->tree, slot->level + 1, slot->start, slot->value, slot->flags);
        break;
    case SLOT_FINISH:
        tree->acc = slot->value;
        tree->acc_flags = slot->flags;
        tree->acc_present = 1;
        store_count(machine, 1);
        break;
    case SLOT_SEED:
        tree->done = 1;
        if (slot->value.bits != tree->expected.value || slot->flags != tree->expected.flags) {
            if (machine->stats.mismatches < 5)
                printf("  tree %d of %u beats: got %016" PRIx64 " flags %02x, expected %016" PRIx64
                       " flags %02x\n", slot->tree, tree->beats, slot->value.bits, slot->flags,
                       tree->expected.value, tree->expected.flags);
            machine->stats.mismatches++;
        }
        break;
    default:
        break;
    }
    slot->kind = SLOT_NONE;
}

static int try_beat(struct machine *machine, long cycle, struct slot *slot)
{
    if (machine->beat_queue_count == 0 || machine->beat_queue_ready[machine->beat_queue_head] > cycle)
        return 0;

    int index = machine->beat_queue_tree[machine->beat_queue_head];
    unsigned b = machine->beat_queue_index[machine->beat_queue_head];
    if (b == 0 && machine->settings->point == HOLD_AT_SLOT) {
        struct tree *tree = &machine->trees[index];
        if (hold_first_beat(machine, tree->closed ? popcount(tree->beats) : MAX_LEFTOVERS)) {
            machine->stats.holds++;
            return 0;
        }
        tree->injected = 1;
        machine->committed += tree->closed ? popcount(tree->beats) : MAX_LEFTOVERS;
    }
    if (b == 0)
        machine->waiting--;
    machine->beat_queue_head = (machine->beat_queue_head + 1) % BEAT_BUFFER;
    machine->beat_queue_count--;
    machine->beat_release[(cycle + RING_LAP) % ARRIVAL_WINDOW]++;

    slot->kind = SLOT_BEAT;
    slot->tree = index;
    slot->start = b;
    slot->flags = 0;
    slot->value = beat_sum(reduction_beat(&machine->trees[index].reduction, b), &slot->flags);
    machine->stats.beats_injected++;
    return 1;
}

static int try_combine(struct machine *machine, int level, struct slot *slot)
{
    struct level_fifo *fifo = &machine->level[level];

    if (level > COMBINE_LEVELS || fifo->count < 2)
        return 0;

    struct level_entry first = fifo->entry[0];
    struct level_entry second = fifo->entry[1];
    if (first.tree != second.tree || second.start != first.start + (1u << (level - 1))) {
        fprintf(stderr, "level %d pairs tree %d start %u with tree %d start %u\n", level, first.tree, first.start,
                second.tree, second.start);
        exit(2);
    }
    memmove(&fifo->entry[0], &fifo->entry[2], (fifo->count - 2) * sizeof fifo->entry[0]);
    fifo->count -= 2;

    slot->kind = SLOT_COMBINE;
    slot->tree = first.tree;
    slot->level = level;
    slot->start = first.start;
    slot->flags = first.flags | second.flags;
    slot->value = operand_add(first.value, second.value, &slot->flags);
    return 1;
}

/* oldest tree first; leftovers join the accumulator lowest level first, the seed goes last */
static int try_finish(struct machine *machine, struct slot *slot)
{
    for (int index = machine->first_unfinished; index <= machine->next_tree && index < machine->tree_count; index++) {
        struct tree *tree = &machine->trees[index];
        if (!tree->closed || !tree->acc_present)
            continue;

        if (tree->leftovers == (unsigned)popcount(tree->beats)) {
            struct operand seed = { tree->reduction.seed, false };
            slot->kind = SLOT_SEED;
            slot->tree = index;
            slot->flags = tree->acc_flags;
            slot->value = operand_add(seed, tree->acc, &slot->flags);
            tree->acc_present = 0;
            store_count(machine, -1);
            machine->committed--;
            return 1;
        }

        int next = tree->acc_level + 1 + __builtin_ctz(tree->beats >> tree->acc_level);
        if (!tree->leftover_present[next])
            continue;
        slot->kind = SLOT_FINISH;
        slot->tree = index;
        slot->flags = tree->acc_flags | tree->leftover_flags[next];
        slot->value = operand_add(tree->acc, tree->leftover[next], &slot->flags);
        tree->acc_present = 0;
        tree->leftover_present[next] = 0;
        tree->acc_level = next;
        tree->leftovers++;
        store_count(machine, -2);
        machine->committed--;
        return 1;
    }
    return 0;
}

static void run(struct machine *machine)
{
    const struct settings *settings = machine->settings;
    int loop = RING_LAP + settings->delay;
    long first_beat_slot = -1;
    long last_beat_slot = -1;
    long window_start = -1;
    long window_beats = 0;

    for (long cycle = 0;; cycle++) {
        unsigned long count = (unsigned long)(cycle + settings->offset);
        struct slot *due = &machine->arrival[cycle % ARRIVAL_WINDOW];

        if (due->kind != SLOT_NONE)
            arrive(machine, due);
        machine->beat_buffer_used -= machine->beat_release[cycle % ARRIVAL_WINDOW];
        machine->beat_release[cycle % ARRIVAL_WINDOW] = 0;
        intake(machine, cycle);

        /* slot passing the head now */
        struct slot slot = { SLOT_NONE, 0, 0, 0, { 0, true }, 0 };
        int used = 0;
        if ((count & 1) == 0) {
            used = try_beat(machine, cycle, &slot);
            if (used) {
                if (first_beat_slot < 0)
                    first_beat_slot = cycle;
                last_beat_slot = cycle;
                if (window_start < 0 && cycle >= first_beat_slot + 2 * loop)
                    window_start = cycle;
                if (window_start >= 0)
                    window_beats++;
            }
        } else {
            used = try_combine(machine, __builtin_ctzl(~count), &slot);
        }
        if (!used)
            used = try_finish(machine, &slot);
        if (used)
            machine->arrival[(cycle + loop) % ARRIVAL_WINDOW] = slot;

        while (machine->first_unfinished < machine->tree_count && machine->trees[machine->first_unfinished].done)
            machine->first_unfinished++;
        if (machine->first_unfinished == machine->tree_count) {
            machine->stats.cycles = cycle + 1;
            break;
        }
        if (cycle > 10000000) {
            fprintf(stderr, "no progress\n");
            exit(2);
        }
    }

    if (window_start >= 0 && last_beat_slot > window_start) {
        machine->stats.window_beats = window_beats;
        machine->stats.window_cycles = last_beat_slot - window_start + 2;
    } else {
        machine->stats.window_beats = machine->stats.beats_injected;
        machine->stats.window_cycles = last_beat_slot - first_beat_slot + 2;
    }
}

/* long trees get no specials, so that one nan cannot hide the rest of their sum */
static uint64_t random_element(uint64_t *state, int short_tree)
{
    static const uint64_t special[] = {
        0x7FF0000000000000ull, 0xFFF0000000000000ull, 0x7FF8000000000000ull, 0x7FF0000000000001ull,
        0x7FEFFFFFFFFFFFFFull, 0xFFEFFFFFFFFFFFFFull, 0x0000000000000001ull, 0x8000000000000000ull,
    };

    if (short_tree && prng_below(state, 400) == 0)
        return special[prng_below(state, 8)];
    uint64_t exp = 1000 + prng_below(state, 48);
    return (prng_next(state) & 0x800FFFFFFFFFFFFFull) | exp << 52;
}

static void make_trees(struct tree *trees, const unsigned *beats, int count, uint64_t seed)
{
    uint64_t state = seed;

    for (int i = 0; i < count; i++) {
        struct tree *tree = &trees[i];
        unsigned stored = beats[i] > TREE_BEAT_LIMIT ? 1 : beats[i];
        struct beat *beat = calloc(stored, sizeof *beat);

        for (unsigned b = 0; b < stored; b++) {
            beat[b].mask = (uint16_t)(prng_next(&state) | prng_next(&state));
            if (prng_below(&state, 20) == 0)
                beat[b].mask = 0;
            for (int lane = 0; lane < LANES; lane++)
                beat[b].element[lane] = random_element(&state, beats[i] <= 9);
        }
        memset(tree, 0, sizeof *tree);
        tree->reduction.mode = MODE_TREE;
        tree->reduction.beats = beats[i];
        tree->reduction.repeat = beats[i] > TREE_BEAT_LIMIT;
        tree->reduction.seed = random_element(&state, beats[i] <= 9);
        tree->reduction.beat = beat;
        tree->beats = beats[i] > TREE_BEAT_LIMIT ? TREE_BEAT_LIMIT : beats[i];
        tree->expected = reduce(&tree->reduction);
    }
}

struct workload {
    const char *name;
    unsigned beats[2048];
    int count;
};

static void add_trees(struct workload *workload, unsigned beats, int count)
{
    for (int i = 0; i < count; i++)
        workload->beats[workload->count++] = beats;
}

static int build_workloads(struct workload *list)
{
    int cases = 0;
    uint64_t state = 0x5245445543455452ull;

    list[cases].name = "3+3";
    add_trees(&list[cases], 3, 2);
    cases++;
    list[cases].name = "3+1";
    add_trees(&list[cases], 3, 1);
    add_trees(&list[cases], 1, 1);
    cases++;
    list[cases].name = "5+3";
    add_trees(&list[cases], 5, 1);
    add_trees(&list[cases], 3, 1);
    cases++;
    list[cases].name = "3+3+64";
    add_trees(&list[cases], 3, 2);
    add_trees(&list[cases], 64, 1);
    cases++;
    list[cases].name = "20x5+40x3";
    add_trees(&list[cases], 5, 20);
    add_trees(&list[cases], 3, 40);
    cases++;
    list[cases].name = "1..9 x20";
    for (int round = 0; round < 20; round++)
        for (unsigned b = 1; b <= 9; b++)
            add_trees(&list[cases], b, 1);
    cases++;
    list[cases].name = "300";
    add_trees(&list[cases], 300, 1);
    cases++;
    list[cases].name = "4096";
    add_trees(&list[cases], 4096, 1);
    cases++;
    list[cases].name = "200x3";
    add_trees(&list[cases], 3, 200);
    cases++;
    list[cases].name = "200x5";
    add_trees(&list[cases], 5, 200);
    cases++;
    list[cases].name = "100x7";
    add_trees(&list[cases], 7, 100);
    cases++;
    list[cases].name = "60x15";
    add_trees(&list[cases], 15, 60);
    cases++;
    list[cases].name = "30x31+30x1";
    for (int i = 0; i < 30; i++) {
        add_trees(&list[cases], 31, 1);
        add_trees(&list[cases], 1, 1);
    }
    cases++;
    list[cases].name = "300x1";
    add_trees(&list[cases], 1, 300);
    cases++;
    list[cases].name = "4095+3+4095";
    add_trees(&list[cases], 4095, 1);
    add_trees(&list[cases], 3, 1);
    add_trees(&list[cases], 4095, 1);
    cases++;
    for (int mix = 0; mix < 4; mix++) {
        static const char *names[] = { "random 1..20", "random 1..9", "random 1..64", "random 2^k-1" };
        list[cases].name = names[mix];
        for (int i = 0; i < 400; i++) {
            unsigned beats;
            if (mix == 0)
                beats = 1 + prng_below(&state, 20);
            else if (mix == 1)
                beats = 1 + prng_below(&state, 9);
            else if (mix == 2)
                beats = 1 + prng_below(&state, 64);
            else
                beats = (1u << (1 + prng_below(&state, 6))) - 1;
            add_trees(&list[cases], beats, 1);
        }
        cases++;
    }
    return cases;
}

static struct stats simulate(const struct workload *workload, const struct settings *settings)
{
    static struct machine machine;

    memset(&machine, 0, sizeof machine);
    machine.settings = settings;
    machine.trees = calloc(workload->count, sizeof *machine.trees);
    machine.tree_count = workload->count;
    make_trees(machine.trees, workload->beats, workload->count, 0x7472656531ull + workload->count);
    run(&machine);
    for (int i = 0; i < workload->count; i++)
        free((void *)machine.trees[i].reduction.beat);
    free(machine.trees);
    return machine.stats;
}

struct summary {
    struct stats worst;
    double slowest;
};

static void merge(struct summary *sum, const struct stats *stats)
{
    double rate = (double)stats->window_beats / (double)stats->window_cycles;

    if (rate < sum->slowest)
        sum->slowest = rate;
    if (stats->store_peak > sum->worst.store_peak)
        sum->worst.store_peak = stats->store_peak;
    if (stats->level_peak > sum->worst.level_peak)
        sum->worst.level_peak = stats->level_peak;
    if (stats->level_total_peak > sum->worst.level_total_peak)
        sum->worst.level_total_peak = stats->level_total_peak;
    if (stats->cycles > sum->worst.cycles)
        sum->worst.cycles = stats->cycles;
    sum->worst.holds += stats->holds;
    sum->worst.mismatches += stats->mismatches;
    sum->worst.overflow |= stats->overflow;
}

static int report(const char *name, int trees, long beats, const struct summary *sum)
{
    const struct stats *worst = &sum->worst;

    printf("%-14s %5d %6ld %6d %6d %7d %8.3f %7ld %7ld %7d%s\n", name, trees, beats, worst->store_peak,
           worst->level_peak, worst->level_total_peak, sum->slowest, worst->cycles, worst->holds,
           worst->mismatches, worst->overflow ? "  store overflow" : "");
    return worst->mismatches || worst->overflow || worst->level_peak > LEVEL_DEPTH;
}

/* random tree sequences of several shapes, for the store size search */
static void random_workload(struct workload *workload, uint64_t *state)
{
    int shape = (int)prng_below(state, 6);
    unsigned largest = 2 + prng_below(state, 40);

    workload->count = 0;
    while (workload->count < 300) {
        switch (shape) {
        case 0:
            add_trees(workload, 1 + prng_below(state, largest), 1);
            break;
        case 1:
            add_trees(workload, 1 + prng_below(state, 9), 1 + (int)prng_below(state, 40));
            break;
        case 2:
            add_trees(workload, 16 + prng_below(state, 200), 1);
            add_trees(workload, 1 + prng_below(state, 7), 5 + (int)prng_below(state, 40));
            break;
        case 3:
            add_trees(workload, (1u << (1 + prng_below(state, 6))) - 1, 1);
            break;
        case 4:
            add_trees(workload, prng_next(state) & 1 ? 3 : 5 + 2 * prng_below(state, 2), 1);
            break;
        default:
            add_trees(workload, 1 + prng_below(state, 3), 1);
            break;
        }
    }
    workload->count = 300;
}

static void usage(void)
{
    fprintf(stderr, "usage: treesched [-s entries] [-b free_bound] [-p slot|intake] [-d delay] [-o phases] "
                    "[-w trees] [-r sequences]\n");
    exit(2);
}

int main(int argc, char **argv)
{
    struct settings base = { 0, 0, STORE_ENTRIES, 0, HOLD_COMMITTED, HOLD_AT_SLOT, 0 };
    int delay_low = 2;
    int delay_high = 6;
    int phases = 8;
    int sequences = 0;
    static struct workload workloads[32];

    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "-s") && i + 1 < argc) {
            base.store_size = atoi(argv[++i]);
        } else if (!strcmp(argv[i], "-b") && i + 1 < argc) {
            base.hold_bound = atoi(argv[++i]);
            base.rule = HOLD_FREE;
        } else if (!strcmp(argv[i], "-p") && i + 1 < argc) {
            i++;
            if (!strcmp(argv[i], "slot"))
                base.point = HOLD_AT_SLOT;
            else if (!strcmp(argv[i], "intake"))
                base.point = HOLD_AT_INTAKE;
            else
                usage();
        } else if (!strcmp(argv[i], "-d") && i + 1 < argc) {
            delay_low = delay_high = atoi(argv[++i]);
        } else if (!strcmp(argv[i], "-o") && i + 1 < argc) {
            phases = atoi(argv[++i]);
        } else if (!strcmp(argv[i], "-w") && i + 1 < argc) {
            base.waiting_trees = atoi(argv[++i]);
        } else if (!strcmp(argv[i], "-r") && i + 1 < argc) {
            sequences = atoi(argv[++i]);
        } else {
            usage();
        }
    }

    const char *point = base.point == HOLD_AT_INTAKE ? "at the intake" : "at its beat slot";
    if (base.store_size == 0)
        printf("store unbounded, no hold\n");
    else if (base.rule == HOLD_FREE)
        printf("store %d entries, first tree beat held %s while fewer than %d are free\n", base.store_size, point,
               base.hold_bound);
    else
        printf("store %d entries, first tree beat held %s while committed entries + its own need exceed it\n",
               base.store_size, point);
    printf("loop delay 72 + %d..%d cycles, %d counter phases\n", delay_low, delay_high, phases);
    printf("%-14s %5s %6s %6s %6s %7s %8s %7s %7s %7s\n", "case", "trees", "beats", "store", "level", "levels",
           "beats/c", "cycles", "holds", "errors");

    int count = build_workloads(workloads);
    int failed = 0;

    for (int c = 0; c < count; c++) {
        struct summary sum = { { 0 }, 1.0 };
        long beats = 0;

        for (int i = 0; i < workloads[c].count; i++)
            beats += workloads[c].beats[i] > TREE_BEAT_LIMIT ? TREE_BEAT_LIMIT : workloads[c].beats[i];
        for (int delay = delay_low; delay <= delay_high; delay++) {
            for (int offset = 0; offset < phases; offset++) {
                struct settings settings = base;
                settings.delay = delay;
                settings.offset = offset * 37;
                struct stats stats = simulate(&workloads[c], &settings);
                merge(&sum, &stats);
            }
        }
        failed |= report(workloads[c].name, workloads[c].count, beats, &sum);
    }

    /* random sequences */
    if (sequences) {
        uint64_t state = 0x73746F7265ull;
        struct summary sum = { { 0 }, 1.0 };
        long beats = 0;
        static struct workload workload;

        for (int n = 0; n < sequences; n++) {
            random_workload(&workload, &state);
            for (int i = 0; i < workload.count; i++)
                beats += workload.beats[i];
            struct settings settings = base;
            settings.delay = delay_low + (int)prng_below(&state, delay_high - delay_low + 1);
            settings.offset = (int)prng_below(&state, 1 << 13);
            struct stats stats = simulate(&workload, &settings);
            merge(&sum, &stats);
        }
        char name[32];
        snprintf(name, sizeof name, "random x%d", sequences);
        failed |= report(name, 300 * sequences, beats, &sum);
    }

    printf("%s\n", failed ? "FAIL" : "PASS");
    return failed;
}
