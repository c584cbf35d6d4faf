#ifndef FIRMWARE_H
#define FIRMWARE_H

#include <stdbool.h>
#include <stdint.h>

#include "bus.h"

#ifndef IMAGE_PRIMARY
#error "IMAGE_PRIMARY must be set to 0 (golden) or 1 (primary)"
#endif

// host command results
#define RESULT_DONE         0u
#define RESULT_UNKNOWN      1u
#define RESULT_BAD_ARGUMENT 2u
#define RESULT_REFUSED      3u
#define RESULT_BUS_ERROR    4u

#define STREAMS        16u
#define NO_FILE        0xFFFFu

// directory
#define DIRECTORY_SIZE 128u

enum file_state {
    FILE_FREE = 0,
    FILE_RECORDING = 1,
    FILE_CLOSED = 2
};

#define FILE_PAGES_KNOWN 0x1u

struct file_entry {
    uint16_t number;
    uint8_t state;
    uint8_t stream;
    uint16_t start;
    uint16_t first;
    uint16_t superblocks;
    uint16_t flags;
    uint32_t pages;
};

extern struct file_entry directory[DIRECTORY_SIZE];
extern unsigned directory_span;
void directory_span_update(void);

struct file_entry *directory_find(uint16_t number);
struct file_entry *directory_add(uint16_t number);
struct file_entry *directory_on_stream(unsigned stream);
struct file_entry *directory_at(unsigned index);
bool directory_recording(void);
unsigned directory_files(void);
void directory_clear(void);
uint16_t directory_lowest_start(void);

bool map_next(const struct file_entry *file, unsigned *cursor, unsigned end,
              unsigned *superblock, unsigned *offset);
void file_count_superblocks(struct file_entry *file);
unsigned remap_block(unsigned die, unsigned superblock, unsigned page);
uint32_t file_pages(struct file_entry *file, bool *unflagged);

// access slot and window
struct page_metadata {
    uint16_t file;
    uint32_t sequence;
    uint16_t superblock;
    uint32_t write_count;
    uint16_t valid_bytes;
    uint8_t flags;
};

#define PAGE_LAST   0x1u
#define PAGE_SYSTEM 0x2u

#define RESULT_KIND(result)  ((result) & 0x3u)
#define KIND_DECODED 0u
#define KIND_ERASED  1u
#define KIND_FAILED  3u

bool access_run(unsigned die, uint32_t row, unsigned command);
uint32_t access_result(void);
void access_release(void);
void window_seek(unsigned word);
uint64_t window_read(void);
void window_write(uint64_t word);
void page_metadata_read(struct page_metadata *metadata);
bool wait_for(uint32_t address, uint32_t mask, uint32_t value, uint32_t limit);

// system area
unsigned system_save(void);
bool system_restore(void);
void system_check_blocks(void);
extern bool system_dirty;
extern uint32_t system_generation;

// counters, error log and scrub
#define LOG_SIZE 32u

struct log_entry {
    uint8_t code;
    uint8_t unused;
    uint16_t seconds;
    uint32_t value;
};

enum log_code {
    LOG_PROGRAM_FAILURES = 1,
    LOG_ERASE_FAILURES,
    LOG_READ_FAILURES,
    LOG_SCRUB_UNCORRECTABLE,
    LOG_RELOCATIONS,
    LOG_RELOCATION_FAILURES,
    LOG_SCRUB_UNKNOWN,
    LOG_DECODER_UNCORRECTABLE,
    LOG_DECODER_UNKNOWN,
    LOG_PLAYBACK_LOST,
    LOG_PLAYBACK_UNREADABLE,
    LOG_SECDED_DOUBLE,
    LOG_SCRUB_PAGES,
    LOG_SCRUB_BITS,
    LOG_DIES_STOPPED,
    LOG_SELFCHECK,
    LOG_SYSTEM_RESTORE,
    LOG_SYSTEM_SAVE,
    LOG_BOOT
};

#define COUNTERS 14u

struct monitor_state {
    uint64_t totals[COUNTERS];
    uint32_t dies_stopped;
    uint32_t log_next;
    struct log_entry log[LOG_SIZE];
};

extern struct monitor_state monitor;

void monitor_start(void);
void monitor_poll(void);
void monitor_log(unsigned code, uint32_t value);
void scrub_update(void);
void scrub_stop(void);
uint16_t uptime_seconds(void);

// configuration flash
#define CFG_SIZE          0x1000000u
#define CFG_SECTOR        0x10000u
#define CFG_PAGE          0x100u
#define CFG_PRIMARY_BASE  0x400000u
#define CFG_PRIMARY_SIZE  0x400000u
#define CFG_BOOT_SECTOR   0xFE0000u

bool cfgflash_identify(uint8_t id[3]);
void cfgflash_read(uint32_t address, void *buffer, unsigned length);
bool cfgflash_program(uint32_t address, const void *data, unsigned length);
bool cfgflash_erase_sector(uint32_t address);

// boot state record and self-checks
enum boot_state {
    BOOT_NONE = 0,
    BOOT_UNTRIED = 1,
    BOOT_TRIED = 2,
    BOOT_CONFIRMED = 3,
    BOOT_WRITING = 4
};

unsigned boot_state_read(void);
bool boot_state_write(unsigned state);
unsigned selfcheck(void);
unsigned boot_start(void);

// host commands
void command_start(void);
void command_poll(void);
void play_pump(void);
void recording_update(void);

// checksum of 32-bit words, also computed by the image tool
uint32_t checksum_words(const volatile uint32_t *words, unsigned count);

struct checksum {
    uint32_t sum;
    uint32_t mix;
};

static inline void checksum_start(struct checksum *state)
{
    state->sum = 1;
    state->mix = 0;
}

static inline void checksum_add(struct checksum *state, uint32_t word)
{
    state->sum += word;
    state->mix += state->sum;
}

static inline uint32_t checksum_end(const struct checksum *state)
{
    return ((state->mix << 1) | (state->mix >> 31)) ^ state->sum;
}

void halt(void) __attribute__((noreturn));

#endif
