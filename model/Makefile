BUILD ?= ../build/model
CASES ?= ../tests/cases

CC = gcc
CFLAGS ?= -O2 -std=c11 -Wall -Wextra

# the host add must round like the hardware and keep every flag
HOST_CFLAGS := $(CFLAGS) -frounding-math -fsignaling-nans -ffp-contract=off -fno-fast-math

MODEL := fp64.c reduce.c
HEADERS := fp64.h reduce.h prng.h host_add.h
PROGRAMS := $(addprefix $(BUILD)/,selfcheck treesched gencases checkcases)

.PHONY: all
all: $(PROGRAMS)

$(BUILD):
	mkdir -p $@

$(BUILD)/host_add.o: host_add.c $(HEADERS) | $(BUILD)
	$(CC) $(HOST_CFLAGS) -c $< -o $@

$(BUILD)/selfcheck: selfcheck.c $(BUILD)/host_add.o $(MODEL) $(HEADERS) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ selfcheck.c $(BUILD)/host_add.o $(MODEL) -lm

$(BUILD)/%: %.c $(MODEL) $(HEADERS) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ $< $(MODEL)

# the case files are written only here
.PHONY: cases
cases: $(BUILD)/gencases
	$(BUILD)/gencases $(CASES)

.PHONY: check
check: $(PROGRAMS)
	$(BUILD)/selfcheck
	$(BUILD)/checkcases $(wildcard $(CASES)/*.hex)
	$(BUILD)/treesched -r 200

.PHONY: schedule
schedule: $(BUILD)/treesched
	$(BUILD)/treesched -s 0 -r 2000
	$(BUILD)/treesched -r 2000

.PHONY: clean
clean:
	rm -rf $(BUILD)
