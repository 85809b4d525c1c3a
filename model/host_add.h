#ifndef HOST_ADD_H
#define HOST_ADD_H

#include <stdint.h>

uint64_t host_add(uint64_t a, uint64_t b, unsigned *flags);

#endif
