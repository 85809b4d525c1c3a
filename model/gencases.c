#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "prng.h"
#include "reduce.h"

#define CASE_MAGIC 0x5652454443415345ull
#define MAX_RECORDS 512

static const uint64_t special[] = {
    0x0000000000000000ull, 0x8000000000000000ull, 0x0000000000000001ull, 0x8000000000000001ull,
    0x000FFFFFFFFFFFFFull, 0x800FFFFFFFFFFFFFull, 0x0010000000000000ull, 0x8010000000000000ull,
    0x7FEFFFFFFFFFFFFFull, 0xFFEFFFFFFFFFFFFFull, 0x7FF0000000000000ull, 0xFFF0000000000000ull,
    0x7FF8000000000000ull, 0xFFF8000000000000ull, 0x7FF8000000000001ull, 0x7FFFFFFFFFFFFFFFull,
    0x7FF0000000000001ull, 0xFFF0000000000001ull, 0x7FF4000000000000ull, 0x7FF7FFFFFFFFFFFFull,
    0x3FF0000000000000ull, 0x3CA0000000000000ull, 0xBCA0000000000000ull, 0x7CA0000000000000ull,
};
#define SPECIAL_COUNT (sizeof special / sizeof special[0])

struct record {
    struct reduction reduction;
    struct beat *beats;
};

struct case_file {
    const char *name;
    struct record record[MAX_RECORDS];
    int count;
};

static uint64_t random_value(uint64_t *state, unsigned exp_low, unsigned exp_span)
{
    uint64_t exp = exp_low + prng_below(state, exp_span);
    return (prng_next(state) & 0x800FFFFFFFFFFFFFull) | exp << 52;
}

static uint64_t random_special(uint64_t *state)
{
    return special[prng_below(state, SPECIAL_COUNT)];
}

/* finite specials that leave the rest of a sum visible in the result */
static uint64_t random_quiet_special(uint64_t *state)
{
    static const uint64_t quiet[] = {
        0x0000000000000000ull, 0x8000000000000000ull, 0x0000000000000001ull, 0x800FFFFFFFFFFFFFull,
        0x0010000000000000ull, 0x3FF0000000000000ull, 0x3CA0000000000000ull, 0xBCA0000000000000ull,
    };
    return quiet[prng_below(state, sizeof quiet / sizeof quiet[0])];
}

static uint16_t random_mask(uint64_t *state, unsigned masked_in_16)
{
    uint16_t mask = 0xFFFF;

    for (int lane = 0; lane < LANES; lane++)
        if (prng_below(state, 16) < masked_in_16)
            mask &= (uint16_t)~(1u << lane);
    return mask;
}

static struct record *new_record(struct case_file *file, enum mode mode, unsigned beats, int repeat, uint64_t seed)
{
    if (file->count == MAX_RECORDS) {
        fprintf(stderr, "%s: too many records\n", file->name);
        exit(1);
    }
    struct record *record = &file->record[file->count++];
    record->beats = calloc(repeat ? 1 : beats, sizeof *record->beats);
    record->reduction.mode = mode;
    record->reduction.beats = beats;
    record->reduction.repeat = repeat;
    record->reduction.seed = seed;
    record->reduction.beat = record->beats;
    return record;
}

/* beats of random normal values with a few masked lanes and a few special values */
static void fill_plain(struct record *record, uint64_t *state, unsigned masked_in_16, unsigned special_in_1000)
{
    unsigned stored = record->reduction.repeat ? 1 : record->reduction.beats;

    for (unsigned b = 0; b < stored; b++) {
        record->beats[b].mask = random_mask(state, masked_in_16);
        for (int lane = 0; lane < LANES; lane++) {
            if (prng_below(state, 1000) < special_in_1000)
                record->beats[b].element[lane] = random_quiet_special(state);
            else
                record->beats[b].element[lane] = random_value(state, 995, 60);
        }
    }
}

/* positive values of one scale, so that the upper levels round at the scale of the result */
static void make_positive(struct record *record)
{
    for (unsigned b = 0; b < record->reduction.beats; b++) {
        for (int lane = 0; lane < LANES; lane++) {
            uint64_t *element = &record->beats[b].element[lane];
            uint64_t exp = *element >> 52 & 0x7FF;
            if (exp >= 995 && exp < 1055)
                *element = (*element & 0x000FFFFFFFFFFFFFull) | (1020 + exp % 4) << 52;
        }
    }
}

/* special.hex themes */
enum theme {
    THEME_MIXED,
    THEME_CANCEL,
    THEME_OVERFLOW,
    THEME_SUBNORMAL,
    THEME_NAN,
    THEME_TIE,
    THEME_MASKED,
    THEME_SEED,
    THEMES,
};

static uint64_t theme_value(uint64_t *state, enum theme theme, const struct beat *beat, int lane)
{
    uint64_t previous = lane ? beat->element[lane - 1] : 0x3FF0000000000000ull;

    switch (theme) {
    case THEME_CANCEL:
        if (lane & 1)
            return (previous ^ 0x8000000000000000ull) + prng_below(state, 3) - 1;
        return random_value(state, 900 + prng_below(state, 200), 4);
    case THEME_OVERFLOW:
        return prng_below(state, 4) ? random_value(state, 2040, 7) & 0x7FFFFFFFFFFFFFFFull
                                    : random_value(state, 2040, 7);
    case THEME_SUBNORMAL:
        if (prng_below(state, 3) == 0)
            return random_value(state, 1, 2);
        return prng_next(state) & 0x800FFFFFFFFFFFFFull;
    case THEME_NAN:
        if (prng_below(state, 3) == 0)
            return special[10 + prng_below(state, 10)];
        return random_value(state, 1013, 20);
    case THEME_TIE: {
        static const uint64_t tie[] = { 0x3CA0000000000000ull, 0x3CB8000000000000ull, 0xBCA0000000000000ull,
                                        0x3CA0000000000001ull, 0x3C9FFFFFFFFFFFFFull, 0x3FF0000000000001ull };
        return tie[prng_below(state, 6)];
    }
    case THEME_MIXED:
    case THEME_MASKED:
    case THEME_SEED:
    default:
        switch (prng_below(state, 8)) {
        case 0:
            return random_special(state);
        case 1:
        case 2:
            return random_quiet_special(state);
        case 3:
            return prng_next(state);
        default:
            return random_value(state, 1 + prng_below(state, 2040), 6);
        }
    }
}

static uint64_t theme_seed(uint64_t *state, enum theme theme)
{
    switch (theme) {
    case THEME_OVERFLOW:
        return 0x7FEFFFFFFFFFFFFFull ^ (prng_next(state) & 0x8000000000000000ull);
    case THEME_SUBNORMAL:
        return prng_next(state) & 0x800FFFFFFFFFFFFFull;
    case THEME_TIE:
        return 0x3FF0000000000000ull;
    case THEME_MASKED:
    case THEME_SEED:
        return random_special(state);
    default:
        return prng_below(state, 3) ? random_value(state, 1013, 20) : random_special(state);
    }
}

static uint16_t theme_mask(uint64_t *state, enum theme theme)
{
    if (theme == THEME_MASKED)
        return prng_below(state, 4) ? 0 : (uint16_t)(1u << prng_below(state, 16));
    switch (prng_below(state, 10)) {
    case 0:
        return 0;
    case 1:
    case 2:
    case 3:
        return (uint16_t)prng_next(state);
    case 4:
        return (uint16_t)(prng_next(state) & prng_next(state));
    default:
        return 0xFFFF;
    }
}

static void make_special(struct case_file *file)
{
    uint64_t state = 0x5350454349414Cull;

    for (int i = 0; i < 160; i++) {
        enum theme theme = (enum theme)(i % THEMES);
        unsigned beats = 1 + prng_below(&state, 6);
        struct record *record = new_record(file, MODE_ORDERED, beats, 0, theme_seed(&state, theme));
        for (unsigned b = 0; b < beats; b++) {
            record->beats[b].mask = theme_mask(&state, theme);
            for (int lane = 0; lane < LANES; lane++)
                record->beats[b].element[lane] = theme_value(&state, theme, &record->beats[b], lane);
        }
    }

    /* an exact cancellation in every lane, so that every adder of the ring forms a zero of its own sign */
    for (int lane = 0; lane < LANES; lane++) {
        for (int sign = 0; sign < 2; sign++) {
            uint64_t value = random_value(&state, 1013, 20) & 0x7FFFFFFFFFFFFFFFull;
            uint64_t seed = sign ? value | 0x8000000000000000ull : value;
            struct record *record = new_record(file, MODE_ORDERED, 1, 0, seed);
            record->beats[0].mask = (uint16_t)(1u << lane);
            for (int other = 0; other < LANES; other++)
                record->beats[0].element[other] = random_value(&state, 1013, 20);
            record->beats[0].element[lane] = seed ^ 0x8000000000000000ull;
        }
    }

    /* near-path subtractions that leave the leading one at every bit of the significand, lanes in turn */
    for (int shift = 0; shift < 53; shift++) {
        int lane = shift % LANES;
        uint64_t value = (random_value(&state, 1013, 20) & 0x7FF0000000000000ull) | (prng_next(&state) & 0x0007FFFFFFFFFFFFull);
        uint64_t other = value + (1ull << shift);
        struct record *record = new_record(file, MODE_ORDERED, 1, 0, value);
        record->beats[0].mask = (uint16_t)(1u << lane);
        for (int rest = 0; rest < LANES; rest++)
            record->beats[0].element[rest] = random_value(&state, 1013, 20);
        record->beats[0].element[lane] = other | 0x8000000000000000ull;
    }
}

static void make_workload(struct case_file *file)
{
    uint64_t state = 0x574F524B4C4F4144ull;

    for (int i = 0; i < 96; i++) {
        unsigned beats = 6 + prng_below(&state, 5);
        struct record *record = new_record(file, MODE_ORDERED, beats, 0, random_value(&state, 1013, 20));
        fill_plain(record, &state, 1, 0);

        /* one reduction in eight carries a special operand */
        if (i % 8 == 5) {
            struct beat *beat = &record->beats[prng_below(&state, beats)];
            beat->element[prng_below(&state, LANES)] = random_special(&state);
        }
    }
}

static void make_tree_long(struct case_file *file)
{
    uint64_t state = 0x545245454C4F4E47ull;
    struct record *record;

    record = new_record(file, MODE_TREE, 300, 0, random_value(&state, 1013, 20));
    fill_plain(record, &state, 2, 2);
    record = new_record(file, MODE_TREE, TREE_BEAT_LIMIT, 1, random_value(&state, 1013, 20));
    fill_plain(record, &state, 2, 0);
    record = new_record(file, MODE_TREE, TREE_BEAT_LIMIT + 1, 1, random_value(&state, 1013, 20));
    fill_plain(record, &state, 2, 0);
}

static void add_short_trees(struct case_file *file, uint64_t *state, unsigned beats, int count)
{
    for (int i = 0; i < count; i++) {
        struct record *record = new_record(file, MODE_TREE, beats, 0, random_value(state, 1013, 20));
        fill_plain(record, state, 2, 20);
    }
}

static void make_tree_short(struct case_file *file)
{
    uint64_t state = 0x5452454553484F52ull;
    struct record *record;

    add_short_trees(file, &state, 3, 2);
    add_short_trees(file, &state, 3, 1);
    add_short_trees(file, &state, 1, 1);
    add_short_trees(file, &state, 5, 1);
    add_short_trees(file, &state, 3, 1);
    add_short_trees(file, &state, 3, 2);
    add_short_trees(file, &state, 64, 1);
    make_positive(&file->record[file->count - 1]);
    add_short_trees(file, &state, 5, 20);
    add_short_trees(file, &state, 3, 40);
    int cycling = file->count;
    for (int round = 0; round < 3; round++)
        for (unsigned beats = 1; beats <= 9; beats++)
            add_short_trees(file, &state, beats, 1);

    /* infinities and nans in a few of the cycling trees */
    file->record[cycling + 3].beats[2].element[7] = 0x7FF0000000000000ull;
    file->record[cycling + 3].beats[2].mask |= 1u << 7;
    file->record[cycling + 6].beats[5].element[0] = 0x7FF0000000000001ull;
    file->record[cycling + 6].beats[5].mask |= 1u << 0;
    file->record[cycling + 17].beats[0].element[15] = 0xFFF0000000000000ull;
    file->record[cycling + 17].beats[8].element[15] = 0x7FF0000000000000ull;
    file->record[cycling + 17].beats[0].mask |= 1u << 15;
    file->record[cycling + 17].beats[8].mask |= 1u << 15;
    file->record[cycling + 20].beats[1].element[9] = 0x7FFC000000000000ull;
    file->record[cycling + 20].beats[1].mask |= 1u << 9;

    /* first beat overflows to +inf */
    record = new_record(file, MODE_TREE, 2, 0, random_value(&state, 1013, 20));
    fill_plain(record, &state, 0, 0);
    record->beats[0].element[0] = 0x7FEFFFFFFFFFFFFFull;
    record->beats[0].element[1] = 0x7FEFFFFFFFFFFFFFull;

    /* all beats masked: the seed comes back unchanged */
    record = new_record(file, MODE_TREE, 3, 0, 0x7FF0000000000001ull);
    fill_plain(record, &state, 0, 0);
    for (int b = 0; b < 3; b++)
        record->beats[b].mask = 0;
    record = new_record(file, MODE_TREE, 1, 0, 0x8000000000000000ull);
    fill_plain(record, &state, 0, 0);
    record->beats[0].mask = 0;

    /* masked beats inside a tree, and a masked signaling nan */
    record = new_record(file, MODE_TREE, 5, 0, random_value(&state, 1013, 20));
    fill_plain(record, &state, 2, 0);
    record->beats[1].mask = 0;
    record->beats[2].mask = 0;
    record->beats[3].element[4] = 0x7FF0000000000001ull;
    record->beats[3].mask &= (uint16_t)~(1u << 4);
    record = new_record(file, MODE_TREE, 4, 0, 0x7FF4000000000000ull);
    fill_plain(record, &state, 0, 0);
    record->beats[0].mask = 0;
    record->beats[3].mask = 0;
}

static void make_lone(struct case_file *file)
{
    static const unsigned beats[] = { 1, 2, 3, 2, 10 };
    uint64_t state = 0x4C4F4E45ull;

    for (unsigned i = 0; i < sizeof beats / sizeof beats[0]; i++) {
        struct record *record = new_record(file, MODE_ORDERED, beats[i], 0, random_value(&state, 1013, 20));
        fill_plain(record, &state, 0, 0);
    }
}

static void make_mixed(struct case_file *file)
{
    uint64_t state = 0x4D49584544ull;

    for (int i = 0; i < 90; i++) {
        struct record *record;
        if (i % 9 == 4) {
            record = new_record(file, MODE_TREE, 2 + prng_below(&state, 19), 0, random_value(&state, 1013, 20));
            fill_plain(record, &state, 2, 2);
        } else {
            record = new_record(file, MODE_ORDERED, 4 + prng_below(&state, 5), 0, random_value(&state, 1013, 20));
            fill_plain(record, &state, 1, 2);
        }
    }
}

static void write_word(FILE *out, uint64_t word)
{
    fprintf(out, "%016" PRIx64 "\n", word);
}

static int write_case(const char *directory, const struct case_file *file)
{
    char path[4096];
    long beats = 0;

    snprintf(path, sizeof path, "%s/%s", directory, file->name);
    FILE *out = fopen(path, "w");
    if (!out) {
        perror(path);
        return 1;
    }

    write_word(out, CASE_MAGIC);
    write_word(out, (uint64_t)file->count);
    for (int i = 0; i < file->count; i++) {
        const struct reduction *reduction = &file->record[i].reduction;
        struct result expected = reduce(reduction);
        unsigned stored = reduction->repeat ? 1 : reduction->beats;
        uint64_t header = (uint64_t)reduction->beats | (uint64_t)reduction->mode << 16 |
                          (uint64_t)reduction->repeat << 17 | (uint64_t)expected.flags << 24;

        write_word(out, header);
        write_word(out, reduction->seed);
        write_word(out, expected.value);
        for (unsigned b = 0; b < stored; b++) {
            write_word(out, reduction->beat[b].mask);
            for (int lane = 0; lane < LANES; lane++)
                write_word(out, reduction->beat[b].element[lane]);
        }
        beats += reduction->beats;
    }
    if (fclose(out)) {
        perror(path);
        return 1;
    }
    printf("%-16s %4d records %6ld beats\n", file->name, file->count, beats);
    return 0;
}

int main(int argc, char **argv)
{
    static struct case_file files[] = {
        { .name = "special.hex" }, { .name = "workload.hex" }, { .name = "tree_long.hex" },
        { .name = "tree_short.hex" }, { .name = "lone.hex" }, { .name = "mixed.hex" },
    };
    void (*make[])(struct case_file *) = { make_special, make_workload, make_tree_long,
                                           make_tree_short, make_lone, make_mixed };
    int failed = 0;

    if (argc != 2) {
        fprintf(stderr, "usage: gencases directory\n");
        return 2;
    }
    for (unsigned i = 0; i < sizeof files / sizeof files[0]; i++) {
        make[i](&files[i]);
        failed |= write_case(argv[1], &files[i]);
    }
    return failed;
}
