#include "firmware.h"

#define SAVE_INTERVAL_SECONDS 10u

struct counter_source {
    uint16_t address;
    uint8_t code;
    uint8_t flags;
};

#define LOGGED  0x1u
#define REMAPS  0x2u

// Counters wrap modulo 2^32 and restart at 0 when their domain is reset, so
// totals take the difference between reads, and a smaller value than last
// time counts as a restart.
static const struct counter_source sources[COUNTERS] = {
    {FILE_PROGRAM_FAILURES, LOG_PROGRAM_FAILURES, LOGGED | REMAPS},
    {FILE_ERASE_FAILURES, LOG_ERASE_FAILURES, LOGGED | REMAPS},
    {FILE_READ_FAILURES, LOG_READ_FAILURES, LOGGED},
    {SCRUB_SECTORS_UNCORRECTABLE, LOG_SCRUB_UNCORRECTABLE, LOGGED},
    {SCRUB_RELOCATIONS, LOG_RELOCATIONS, LOGGED | REMAPS},
    {SCRUB_RELOCATION_FAILURES, LOG_RELOCATION_FAILURES, LOGGED},
    {SCRUB_PAGES_UNKNOWN, LOG_SCRUB_UNKNOWN, LOGGED},
    {DECODER_SECTORS_UNCORRECTABLE, LOG_DECODER_UNCORRECTABLE, LOGGED},
    {DECODER_PAGES_UNKNOWN, LOG_DECODER_UNKNOWN, LOGGED},
    {PLAYBACK_SECTORS_LOST, LOG_PLAYBACK_LOST, LOGGED},
    {PLAYBACK_PAGES_UNREADABLE, LOG_PLAYBACK_UNREADABLE, LOGGED},
    {SWITCH_SECDED_DOUBLE, LOG_SECDED_DOUBLE, LOGGED},
    {SCRUB_PAGES_READ, LOG_SCRUB_PAGES, 0},
    {SCRUB_BITS_CORRECTED, LOG_SCRUB_BITS, 0},
};

struct monitor_state monitor;

static uint32_t last[COUNTERS];
static uint16_t last_save;
static uint32_t scrub_range;

uint16_t uptime_seconds(void)
{
    return (uint16_t)((uint32_t)(time_now() >> 10) / (CPU_HZ >> 10));
}

void monitor_log(unsigned code, uint32_t value)
{
    struct log_entry *entry = &monitor.log[monitor.log_next % LOG_SIZE];

    entry->code = (uint8_t)code;
    entry->unused = 0;
    entry->seconds = uptime_seconds();
    entry->value = value;
    monitor.log_next++;
}

void monitor_start(void)
{
    for (unsigned index = 0; index < COUNTERS; index++)
        last[index] = reg_read(sources[index].address);
    monitor.dies_stopped = reg_read(FILE_DIES_STOPPED);
    bus_error_take();
    last_save = uptime_seconds();
}

void monitor_poll(void)
{
    uint32_t stopped;

    for (unsigned index = 0; index < COUNTERS; index++) {
        const struct counter_source *source = &sources[index];
        uint32_t now = reg_read(source->address);
        uint32_t delta;

        if (bus_error_take())
            continue;
        delta = now >= last[index] ? now - last[index] : now;
        last[index] = now;
        if (delta == 0)
            continue;
        monitor.totals[index] += delta;
        if (source->flags & REMAPS)
            system_dirty = true;
        if (source->flags & LOGGED)
            monitor_log(source->code, source->code == LOG_RELOCATIONS ?
                        reg_read(SCRUB_LAST_RELOCATION) : delta);
    }

    stopped = reg_read(FILE_DIES_STOPPED);
    if (!bus_error_take() && stopped != monitor.dies_stopped) {
        monitor.dies_stopped = stopped;
        monitor_log(LOG_DIES_STOPPED, stopped);
        system_dirty = true;
    }

    // the remap tables changed, so the saved copy is refreshed
    if (system_dirty && (uint16_t)(uptime_seconds() - last_save) >= SAVE_INTERVAL_SECONDS) {
        last_save = uptime_seconds();
        system_save();
    }
}

void scrub_stop(void)
{
    reg_write(SCRUB_CONTROL, 0);
    scrub_range = 0;
}

// Scrub covers the superblocks below the lowest one that a recording file
// may hold, so it reads closed files only. The range is written again when
// it changes or has been read through, which restarts it.
void scrub_update(void)
{
    unsigned end = directory_lowest_start();
    bool closed = false;
    uint32_t range;

    for (unsigned index = 0; index < directory_span; index++)
        if (directory[index].state == FILE_CLOSED && directory[index].superblocks &&
            directory[index].first < end)
            closed = true;

    if (!closed || end <= FIRST_SUPERBLOCK) {
        if (scrub_range)
            scrub_stop();
        return;
    }

    range = FIRST_SUPERBLOCK | ((uint32_t)(end - 1) << 16);
    if (range != scrub_range || (reg_read(SCRUB_STATUS) & SCRUB_RANGE_DONE)) {
        reg_write(SCRUB_RANGE, range);
        reg_write(SCRUB_CONTROL, 1);
        scrub_range = range;
    }
    bus_error_take();
}
