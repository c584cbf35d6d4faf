#include <string.h>

#include "firmware.h"

struct file_entry directory[DIRECTORY_SIZE];

// Every slot at or above the span is free, so the scans stop there. A scan
// of all 128 slots takes about 50 us at 50 MHz.
unsigned directory_span;

void directory_span_update(void)
{
    directory_span = DIRECTORY_SIZE;
    while (directory_span > 0 && directory[directory_span - 1].state == FILE_FREE)
        directory_span--;
}

struct file_entry *directory_find(uint16_t number)
{
    for (unsigned index = 0; index < directory_span; index++)
        if (directory[index].state != FILE_FREE && directory[index].number == number)
            return &directory[index];
    return 0;
}

struct file_entry *directory_add(uint16_t number)
{
    for (unsigned index = 0; index < DIRECTORY_SIZE; index++) {
        struct file_entry *file = &directory[index];
        if (file->state == FILE_FREE) {
            memset(file, 0, sizeof *file);
            file->number = number;
            if (directory_span <= index)
                directory_span = index + 1;
            return file;
        }
    }
    return 0;
}

struct file_entry *directory_on_stream(unsigned stream)
{
    for (unsigned index = 0; index < directory_span; index++)
        if (directory[index].state == FILE_RECORDING && directory[index].stream == stream)
            return &directory[index];
    return 0;
}

// the index-th file in use, in directory order
struct file_entry *directory_at(unsigned index)
{
    for (unsigned slot = 0; slot < directory_span; slot++)
        if (directory[slot].state != FILE_FREE && index-- == 0)
            return &directory[slot];
    return 0;
}

bool directory_recording(void)
{
    for (unsigned index = 0; index < directory_span; index++)
        if (directory[index].state == FILE_RECORDING)
            return true;
    return false;
}

unsigned directory_files(void)
{
    unsigned files = 0;

    for (unsigned index = 0; index < directory_span; index++)
        if (directory[index].state != FILE_FREE)
            files++;
    return files;
}

void directory_clear(void)
{
    memset(directory, 0, sizeof directory);
    directory_span = 0;
}

// superblocks below the result hold closed files only
uint16_t directory_lowest_start(void)
{
    uint16_t lowest = (uint16_t)reg_read(FILE_NEXT_SUPERBLOCK);

    for (unsigned index = 0; index < directory_span; index++)
        if (directory[index].state == FILE_RECORDING && directory[index].start < lowest)
            lowest = directory[index].start;
    return lowest;
}

// Superblocks are taken in increasing order, so a file's superblocks are the
// map entries with its number at or above its start, in that order.
bool map_next(const struct file_entry *file, unsigned *cursor, unsigned end,
              unsigned *superblock, unsigned *offset)
{
    unsigned index = *cursor;

    if (index < file->start)
        index = file->start;
    if (index >= end)
        return false;

    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_MAP, index));
    for (; index < end; index++) {
        uint32_t entry = reg_read(FILE_TABLE_DATA);
        if ((entry & MAP_OPENED) && (entry & 0xFFFFu) == file->number) {
            *superblock = index;
            *offset = (entry >> 16) & 0x1Fu;
            *cursor = index + 1;
            return true;
        }
        if ((index & 0xFFu) == 0)
            watchdog_feed();
    }
    *cursor = end;
    return false;
}

void file_count_superblocks(struct file_entry *file)
{
    unsigned end = reg_read(FILE_NEXT_SUPERBLOCK);
    unsigned cursor = file->start;
    unsigned superblock, offset;

    file->first = 0;
    file->superblocks = 0;
    while (map_next(file, &cursor, end, &superblock, &offset)) {
        if (file->superblocks == 0)
            file->first = (uint16_t)superblock;
        file->superblocks++;
    }
}

// the block holding page `page` of `superblock` on `die`, after remapping
unsigned remap_block(unsigned die, unsigned superblock, unsigned page)
{
    unsigned block = superblock;
    unsigned used;

    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_COUNTS, die));
    used = reg_read(FILE_TABLE_DATA) & 0x7Fu;
    if (used > REPLACEMENTS)
        used = REPLACEMENTS;

    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_REMAP, die * REPLACEMENTS));
    for (unsigned entry = 0; entry < used; entry++) {
        uint32_t value = reg_read(FILE_TABLE_DATA);
        if ((value & 0xFFFu) == superblock && ((value >> 12) & 0x3Fu) <= page)
            block = REPLACEMENT_BASE + entry;
    }
    return block;
}

// Blocks are erased before their superblock opens, so a programmed page of a
// file's superblock belongs to the file and an erased one lies past its end.
// A page whose sector 3 is past the limit, or of an unknown strength, counts
// as there without its metadata. A read that fails twice, or metadata that
// names another page, leaves the count unknown.
enum probe {
    PROBE_ABSENT,
    PROBE_PRESENT,
    PROBE_UNREADABLE,
    PROBE_LAST,
    PROBE_UNKNOWN
};

static enum probe probe_page(const struct file_entry *file, unsigned superblock, unsigned offset,
                             unsigned ordinal, unsigned page)
{
    unsigned die = (page + offset) % DIES;
    unsigned block_page = page / DIES;
    unsigned block = remap_block(die, superblock, block_page);
    uint32_t row = block * PAGES_PER_BLOCK + block_page;
    struct page_metadata metadata;
    uint32_t result;

    if (!access_run(die, row, ACCESS_READ) && !access_run(die, row, ACCESS_READ))
        return PROBE_UNKNOWN;
    result = access_result();
    if (RESULT_KIND(result) == KIND_ERASED)
        return PROBE_ABSENT;
    if (RESULT_KIND(result) == KIND_FAILED)
        return PROBE_UNKNOWN;
    if (RESULT_KIND(result) != KIND_DECODED || (result & 0x80u))
        return PROBE_UNREADABLE;
    page_metadata_read(&metadata);
    if (metadata.file != file->number || metadata.superblock != superblock ||
        metadata.sequence != ordinal * SUPERBLOCK_PAGES + page)
        return PROBE_UNKNOWN;
    return (metadata.flags & PAGE_LAST) ? PROBE_LAST : PROBE_PRESENT;
}

static bool probe_present(enum probe found)
{
    return found == PROBE_PRESENT || found == PROBE_UNREADABLE || found == PROBE_LAST;
}

// Pages of a closed file: full superblocks, and in the last one the highest
// page that is there. Pages are written in order within a superblock, so
// every page below a present one is present. The search steps through pages
// 1, 2, 4 and so on until a page is absent, then halves the gap, and it
// stops at a page that carries the last-page flag. Page 0 is read only when
// page 1 is absent. `unflagged` tells whether the highest page found showed
// its metadata without the flag.
uint32_t file_pages(struct file_entry *file, bool *unflagged)
{
    unsigned end = reg_read(FILE_NEXT_SUPERBLOCK);
    unsigned cursor = file->start;
    unsigned superblock = 0, offset = 0, last_superblock = 0, last_offset = 0;
    unsigned count = 0;
    unsigned low, high, page;
    enum probe found, top;

    *unflagged = false;
    while (map_next(file, &cursor, end, &superblock, &offset)) {
        if (count == 0)
            file->first = (uint16_t)superblock;
        last_superblock = superblock;
        last_offset = offset;
        count++;
    }
    file->superblocks = (uint16_t)count;
    file->flags &= ~FILE_PAGES_KNOWN;
    file->pages = 0;
    if (count == 0) {
        file->flags |= FILE_PAGES_KNOWN;
        return 0;
    }

    // low is the highest page known present, top its probe, high the lowest known absent
    low = 0;
    high = SUPERBLOCK_PAGES;
    found = probe_page(file, last_superblock, last_offset, count - 1, 1);
    top = found;
    if (found == PROBE_ABSENT) {
        high = 1;
        found = probe_page(file, last_superblock, last_offset, count - 1, 0);
        top = found;
        if (found == PROBE_ABSENT)
            high = 0;
    } else if (probe_present(found)) {
        low = 1;
        if (found == PROBE_LAST)
            high = 2;
    }
    for (page = 2; probe_present(found) && found != PROBE_LAST && page < high; page *= 2) {
        watchdog_feed();
        found = probe_page(file, last_superblock, last_offset, count - 1, page);
        if (found == PROBE_ABSENT)
            high = page;
        else if (probe_present(found)) {
            low = page;
            top = found;
        }
        if (found == PROBE_LAST)
            high = page + 1;
    }
    while (found != PROBE_UNKNOWN && high - low > 1) {
        unsigned middle = (low + high) / 2;
        watchdog_feed();
        found = probe_page(file, last_superblock, last_offset, count - 1, middle);
        if (found == PROBE_ABSENT)
            high = middle;
        else if (probe_present(found)) {
            low = middle;
            top = found;
        }
        if (found == PROBE_LAST)
            high = middle + 1;
    }
    access_release();
    if (found == PROBE_UNKNOWN || high == 0)
        return 0;

    *unflagged = top == PROBE_PRESENT;
    file->pages = (count - 1) * SUPERBLOCK_PAGES + low + 1;
    file->flags |= FILE_PAGES_KNOWN;
    return file->pages;
}
