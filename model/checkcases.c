#include <ctype.h>
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "reduce.h"

#define CASE_MAGIC 0x5652454443415345ull
#define HEADER_USED 0x1F03FFFFull

struct words {
    uint64_t *word;
    long count;
    long next;
};

static int read_words(const char *path, struct words *words)
{
    FILE *in = fopen(path, "r");
    char line[256];
    long capacity = 1 << 16;

    if (!in) {
        perror(path);
        return 1;
    }
    words->word = malloc(capacity * sizeof *words->word);
    words->count = 0;
    words->next = 0;
    while (fgets(line, sizeof line, in)) {
        size_t length = strcspn(line, "\r\n");
        line[length] = 0;
        if (length != 16) {
            printf("%s line %ld: not 16 hex digits\n", path, words->count + 1);
            fclose(in);
            return 1;
        }
        for (size_t i = 0; i < length; i++) {
            if (!isxdigit((unsigned char)line[i])) {
                printf("%s line %ld: not 16 hex digits\n", path, words->count + 1);
                fclose(in);
                return 1;
            }
        }
        if (words->count == capacity) {
            capacity *= 2;
            words->word = realloc(words->word, capacity * sizeof *words->word);
        }
        words->word[words->count++] = strtoull(line, NULL, 16);
    }
    fclose(in);
    return 0;
}

static int take(struct words *words, uint64_t *word)
{
    if (words->next == words->count)
        return 0;
    *word = words->word[words->next++];
    return 1;
}

static const char *flag_name[] = { "NX", "UF", "OF", "DZ", "NV" };

static int check_file(const char *path)
{
    struct words words;
    uint64_t word;
    uint64_t records;
    long beats = 0;
    long tree = 0;
    long errors = 0;
    long flag_count[5] = { 0 };
    long nan_results = 0;
    long infinite_results = 0;

    if (read_words(path, &words))
        return 1;
    if (!take(&words, &word) || word != CASE_MAGIC) {
        printf("%s: bad magic\n", path);
        return 1;
    }
    if (!take(&words, &records)) {
        printf("%s: no record count\n", path);
        return 1;
    }

    for (uint64_t i = 0; i < records; i++) {
        uint64_t header;
        uint64_t expected;
        struct reduction reduction;

        if (!take(&words, &header) || !take(&words, &reduction.seed) || !take(&words, &expected)) {
            printf("%s record %" PRIu64 ": file ends early\n", path, i);
            return 1;
        }
        reduction.beats = header & 0xFFFF;
        reduction.mode = (header >> 16 & 1) ? MODE_TREE : MODE_ORDERED;
        reduction.repeat = header >> 17 & 1;
        unsigned flags = header >> 24 & 0x1F;
        if (reduction.beats == 0 || (header & ~HEADER_USED)) {
            printf("%s record %" PRIu64 ": bad header %016" PRIx64 "\n", path, i, header);
            return 1;
        }

        unsigned stored = reduction.repeat ? 1 : reduction.beats;
        struct beat *beat = calloc(stored, sizeof *beat);
        for (unsigned b = 0; b < stored; b++) {
            uint64_t mask;
            if (!take(&words, &mask) || mask >> 16) {
                printf("%s record %" PRIu64 " beat %u: missing or bad mask\n", path, i, b);
                return 1;
            }
            beat[b].mask = (uint16_t)mask;
            for (int lane = 0; lane < LANES; lane++) {
                if (!take(&words, &beat[b].element[lane])) {
                    printf("%s record %" PRIu64 ": file ends early\n", path, i);
                    return 1;
                }
            }
        }
        reduction.beat = beat;

        struct result result = reduce(&reduction);
        if (result.value != expected || result.flags != flags) {
            if (errors < 5)
                printf("%s record %" PRIu64 ": file says %016" PRIx64 " flags %02x, model gives %016" PRIx64
                       " flags %02x\n", path, i, expected, flags, result.value, result.flags);
            errors++;
        }
        for (int f = 0; f < 5; f++)
            flag_count[f] += flags >> f & 1;
        nan_results += (expected & 0x7FF0000000000000ull) == 0x7FF0000000000000ull && (expected << 12);
        infinite_results += (expected & 0x7FFFFFFFFFFFFFFFull) == 0x7FF0000000000000ull;
        beats += reduction.beats;
        tree += reduction.mode == MODE_TREE;
        free(beat);
    }
    if (words.next != words.count) {
        printf("%s: %ld words after the last record\n", path, words.count - words.next);
        errors++;
    }

    printf("%s: %" PRIu64 " records (%ld tree), %ld beats, results %ld NaN %ld infinite, flags", path, records,
           tree, beats, nan_results, infinite_results);
    for (int f = 4; f >= 0; f--)
        printf(" %s %ld", flag_name[f], flag_count[f]);
    printf(", %ld mismatches\n", errors);
    free(words.word);
    return errors != 0;
}

int main(int argc, char **argv)
{
    int failed = 0;

    if (argc < 2) {
        fprintf(stderr, "usage: checkcases file.hex ...\n");
        return 2;
    }
    for (int i = 1; i < argc; i++)
        failed |= check_file(argv[i]);
    printf("%s\n", failed ? "FAIL" : "PASS");
    return failed;
}
