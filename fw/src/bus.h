#ifndef BUS_H
#define BUS_H

#include <stdbool.h>
#include <stdint.h>

#include "registers.h"

static inline uint32_t reg_read(uint32_t address)
{
    return *(volatile uint32_t *)(REGISTER_WINDOW + address);
}

static inline void reg_write(uint32_t address, uint32_t value)
{
    *(volatile uint32_t *)(REGISTER_WINDOW + address) = value;
}

static inline uint32_t local_read(uint32_t offset)
{
    return *(volatile uint32_t *)(LOCAL_BASE + offset);
}

static inline void local_write(uint32_t offset, uint32_t value)
{
    *(volatile uint32_t *)(LOCAL_BASE + offset) = value;
}

static inline uint32_t cycles(void)
{
    return local_read(LOCAL_CYCLES);
}

// BUS_ERROR holds the last failed register access until it is cleared
bool bus_error_take(void);
void bus_error_clear(void);
extern uint32_t bus_error_last;
extern bool bus_error_seen;

// time in cpu_clk cycles, extended past the 32-bit wrap when called at
// least once every 85 s
uint64_t time_now(void);

#define CPU_HZ 50000000u
#define MILLISECONDS(ms) ((uint32_t)(ms) * (CPU_HZ / 1000u))
#define MICROSECONDS(us) ((uint32_t)(us) * (CPU_HZ / 1000000u))

void watchdog_feed(void);
void watchdog_release(void);
extern bool watchdog_released;

#endif
