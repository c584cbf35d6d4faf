#include <string.h>

#include "firmware.h"

// Two copies, on die 0 and die 1 (channels 0 and 1). Each copy turns through
// blocks 0 to 3 of its die, eight generations of eight pages to a block.
#define COPIES          2u
#define SYSTEM_BLOCKS   4u
#define GROUP_PAGES     8u
#define GROUPS          (PAGES_PER_BLOCK / GROUP_PAGES)
#define POSITIONS       (SYSTEM_BLOCKS * GROUPS)
#define PAGE_WORDS32    (2u * PAGE_WORDS)

#define SYSTEM_MAGIC    0x53595341u
#define SYSTEM_LAYOUT   1u

enum page_kind {
    KIND_HEADER = 0,
    KIND_DIRECTORY = 1,
    KIND_MAP = 2,
    KIND_REMAP = 6,
    KINDS = 8
};

// header page words
#define HEADER_MAGIC      0
#define HEADER_LAYOUT     1
#define HEADER_GENERATION 2
#define HEADER_NEXT       3
#define HEADER_WRITES     4
#define HEADER_FILES      5
#define HEADER_BAD        6
#define HEADER_COUNTS     8
#define HEADER_MONITOR    16
#define HEADER_WORDS      (HEADER_MONITOR + sizeof(struct monitor_state) / 4)

uint32_t system_generation;
bool system_dirty;

static uint8_t position[COPIES];
static uint32_t system_bad;
static uint32_t header[HEADER_WORDS];
static uint32_t die_entries[REPLACEMENTS];

static unsigned page_row(unsigned slot, unsigned kind)
{
    return (slot / GROUPS) * PAGES_PER_BLOCK + (slot % GROUPS) * GROUP_PAGES + kind;
}

static void header_build(void)
{
    memset(header, 0, sizeof header);
    header[HEADER_MAGIC] = SYSTEM_MAGIC;
    header[HEADER_LAYOUT] = SYSTEM_LAYOUT;
    header[HEADER_GENERATION] = system_generation;
    header[HEADER_NEXT] = reg_read(FILE_NEXT_SUPERBLOCK);
    header[HEADER_WRITES] = reg_read(FILE_WRITE_COUNT);
    header[HEADER_FILES] = directory_files();
    header[HEADER_BAD] = system_bad;
    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_COUNTS, 0));
    for (unsigned die = 0; die < DIES; die++)
        header[HEADER_COUNTS + die / 4] |= (reg_read(FILE_TABLE_DATA) & 0x7Fu) << (8 * (die % 4));
    memcpy(&header[HEADER_MONITOR], &monitor, sizeof monitor);
}

// Remap words carry the table entry in bits 17:0, the block that the entry
// replaces in bits 29:18 (the bad-block table) and bit 31 for an entry in use.
static void die_load(unsigned die)
{
    unsigned used;

    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_COUNTS, die));
    used = reg_read(FILE_TABLE_DATA) & 0x7Fu;
    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_REMAP, die * REPLACEMENTS));
    for (unsigned entry = 0; entry < REPLACEMENTS; entry++)
        die_entries[entry] = reg_read(FILE_TABLE_DATA) & 0x3FFFFu;

    for (unsigned entry = 0; entry < REPLACEMENTS && entry < used; entry++) {
        unsigned superblock = die_entries[entry] & 0xFFFu;
        unsigned replaced = 0xFFFu;
        if (superblock >= FIRST_SUPERBLOCK && superblock < REPLACEMENT_BASE) {
            replaced = superblock;
            for (unsigned earlier = 0; earlier < entry; earlier++)
                if ((die_entries[earlier] & 0xFFFu) == superblock)
                    replaced = REPLACEMENT_BASE + earlier;
        }
        die_entries[entry] |= (replaced << 18) | (1u << 31);
    }
}

static uint32_t page_word(unsigned kind, unsigned index)
{
    if (kind == KIND_HEADER)
        return index < HEADER_WORDS ? header[index] : 0;
    if (kind == KIND_DIRECTORY)
        return index < sizeof directory / 4 ? ((const uint32_t *)directory)[index] : 0;
    if (kind < KIND_REMAP) {
        if (index == 0)
            reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_MAP, (kind - KIND_MAP) * PAGE_WORDS32));
        return reg_read(FILE_TABLE_DATA);
    }
    if (index % REPLACEMENTS == 0)
        die_load((kind - KIND_REMAP) * (PAGE_WORDS32 / REPLACEMENTS) + index / REPLACEMENTS);
    return die_entries[index % REPLACEMENTS];
}

static bool save_page(unsigned copy, unsigned row, unsigned kind)
{
    struct checksum sum;

    checksum_start(&sum);
    window_seek(0);
    for (unsigned index = 0; index < PAGE_WORDS32; index += 2) {
        uint32_t low = page_word(kind, index);
        uint32_t high = page_word(kind, index + 1);
        checksum_add(&sum, low);
        checksum_add(&sum, high);
        reg_write(FILE_WINDOW_LOW, low);
        reg_write(FILE_WINDOW_HIGH, high);
        if ((index & 0x7Fu) == 0)
            watchdog_feed();
    }

    window_seek(WINDOW_SPARE | 28u);
    window_write(((uint64_t)(row / PAGES_PER_BLOCK) << 48) | ((uint64_t)system_generation << 16) | kind);
    window_write(((uint64_t)PAGE_SYSTEM << 48) | ((uint64_t)4096u << 32) | checksum_end(&sum));
    window_write(0x1818181818181818ull);
    window_write(0xF0F0F0F0F0F0F0F0ull);
    if (bus_error_take())
        return false;
    return access_run(copy, row, ACCESS_PROGRAM);
}

// a block that fails is left, and the copy starts again at the next block
static bool save_copy(unsigned copy)
{
    for (unsigned attempt = 0; attempt < SYSTEM_BLOCKS; attempt++) {
        unsigned slot = position[copy];
        unsigned block = slot / GROUPS;
        bool good = !(system_bad & (1u << (copy * SYSTEM_BLOCKS + block)));

        if (good && slot % GROUPS == 0)
            good = access_run(copy, block * PAGES_PER_BLOCK, ACCESS_ERASE);
        if (good && !(reg_read(FILE_ACCESS_STATUS) & ACCESS_HELD))
            good = access_run(copy, page_row(slot, 0), ACCESS_RAW);
        for (unsigned kind = 0; good && kind < KINDS; kind++)
            good = save_page(copy, page_row(slot, kind), kind);
        if (good) {
            position[copy] = (uint8_t)((slot + 1) % POSITIONS);
            return true;
        }
        position[copy] = (uint8_t)(((block + 1) % SYSTEM_BLOCKS) * GROUPS);
    }
    return false;
}

unsigned system_save(void)
{
    unsigned pages = 0;

    system_generation++;
    header_build();
    for (unsigned copy = 0; copy < COPIES; copy++)
        if (save_copy(copy))
            pages += KINDS;
    access_release();
    if (pages)
        system_dirty = false;
    monitor_log(LOG_SYSTEM_SAVE, (system_generation << 8) | pages);
    return pages;
}

// restore
struct candidate {
    uint32_t generation;
    uint8_t copy;
    uint8_t slot;
};

static struct candidate candidates[COPIES * POSITIONS];

// reads one system page into the access slot and checks its metadata, and
// with `whole` its checksum
static bool page_good(unsigned copy, unsigned row, unsigned kind, uint32_t *generation, bool whole)
{
    struct page_metadata metadata;
    uint32_t result;
    struct checksum sum;

    if (!access_run(copy, row, ACCESS_READ))
        return false;
    result = access_result();
    if (RESULT_KIND(result) != KIND_DECODED || (result & 0xF0u))
        return false;
    page_metadata_read(&metadata);
    if (!(metadata.flags & PAGE_SYSTEM) || metadata.file != kind ||
        metadata.superblock != row / PAGES_PER_BLOCK)
        return false;
    if (!whole) {
        *generation = metadata.sequence;
        return true;
    }
    if (metadata.sequence != *generation)
        return false;

    checksum_start(&sum);
    window_seek(0);
    for (unsigned index = 0; index < PAGE_WORDS; index++) {
        uint64_t word = window_read();
        checksum_add(&sum, (uint32_t)word);
        checksum_add(&sum, (uint32_t)(word >> 32));
    }
    watchdog_feed();
    return checksum_end(&sum) == metadata.write_count && !bus_error_take();
}

static unsigned candidates_find(void)
{
    unsigned found = 0;

    for (unsigned copy = 0; copy < COPIES; copy++)
        for (unsigned block = 0; block < SYSTEM_BLOCKS; block++)
            for (unsigned group = 0; group < GROUPS; group++) {
                unsigned slot = block * GROUPS + group;
                uint32_t generation;
                watchdog_feed();
                if (!page_good(copy, page_row(slot, KIND_HEADER), KIND_HEADER, &generation, false))
                    break;
                candidates[found].generation = generation;
                candidates[found].copy = (uint8_t)copy;
                candidates[found].slot = (uint8_t)slot;
                found++;
            }

    // newest first
    for (unsigned index = 1; index < found; index++)
        for (unsigned at = index; at > 0 && candidates[at].generation > candidates[at - 1].generation; at--) {
            struct candidate swap = candidates[at];
            candidates[at] = candidates[at - 1];
            candidates[at - 1] = swap;
        }
    return found;
}

static bool generation_good(const struct candidate *candidate)
{
    for (unsigned kind = 0; kind < KINDS; kind++) {
        uint32_t generation = candidate->generation;
        if (!page_good(candidate->copy, page_row(candidate->slot, kind), kind, &generation, true))
            return false;
    }
    return true;
}

static bool generation_apply(const struct candidate *candidate)
{
    uint32_t generation = candidate->generation;

    for (unsigned kind = 0; kind < KINDS; kind++) {
        if (!page_good(candidate->copy, page_row(candidate->slot, kind), kind, &generation, true))
            return false;
        window_seek(0);

        if (kind == KIND_HEADER || kind == KIND_DIRECTORY) {
            uint32_t *target = kind == KIND_HEADER ? header : (uint32_t *)directory;
            unsigned words = kind == KIND_HEADER ? HEADER_WORDS : sizeof directory / 4;
            for (unsigned index = 0; index < words; index += 2) {
                uint64_t word = window_read();
                target[index] = (uint32_t)word;
                if (index + 1 < words)
                    target[index + 1] = (uint32_t)(word >> 32);
            }
            if (kind == KIND_HEADER &&
                (header[HEADER_MAGIC] != SYSTEM_MAGIC || header[HEADER_LAYOUT] != SYSTEM_LAYOUT))
                return false;
            continue;
        }

        reg_write(FILE_TABLE_ADDRESS, kind < KIND_REMAP ?
                  TABLE_ADDRESS(TABLE_MAP, (kind - KIND_MAP) * PAGE_WORDS32) :
                  TABLE_ADDRESS(TABLE_REMAP, (kind - KIND_REMAP) * PAGE_WORDS32));
        for (unsigned index = 0; index < PAGE_WORDS; index++) {
            uint64_t word = window_read();
            uint32_t mask = kind < KIND_REMAP ? 0xFFFFFFFFu : 0x3FFFFu;
            reg_write(FILE_TABLE_DATA, (uint32_t)word & mask);
            reg_write(FILE_TABLE_DATA, (uint32_t)(word >> 32) & mask);
            if ((index & 0x7Fu) == 0)
                watchdog_feed();
        }
    }

    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(TABLE_COUNTS, 0));
    for (unsigned die = 0; die < DIES; die++)
        reg_write(FILE_TABLE_DATA, (header[HEADER_COUNTS + die / 4] >> (8 * (die % 4))) & 0x7Fu);
    reg_write(FILE_NEXT_SUPERBLOCK, header[HEADER_NEXT]);
    reg_write(FILE_WRITE_COUNT, header[HEADER_WRITES]);
    if (bus_error_take())
        return false;

    system_bad = header[HEADER_BAD];
    memcpy(&monitor, &header[HEADER_MONITOR], sizeof monitor);
    return true;
}

// A file that was recording when the area was saved ends where the
// recording stopped, so its pages are unknown.
static void directory_settle(void)
{
    for (unsigned index = 0; index < DIRECTORY_SIZE; index++) {
        struct file_entry *file = &directory[index];
        if (file->state == FILE_RECORDING) {
            file->state = FILE_CLOSED;
            file->flags &= ~FILE_PAGES_KNOWN;
            file_count_superblocks(file);
        } else if (file->state != FILE_CLOSED) {
            file->state = FILE_FREE;
        }
    }
    directory_span_update();
}

bool system_restore(void)
{
    unsigned found;
    bool restored = false;

    if (!wait_for(FILE_STATUS, FILE_STATUS_RECOVERING | FILE_STATUS_QUEUED, 0, MILLISECONDS(2000)))
        return false;

    found = candidates_find();
    for (unsigned index = 0; index < found && !restored; index++) {
        if (!generation_good(&candidates[index]))
            continue;
        restored = generation_apply(&candidates[index]);
        if (!restored)
            directory_clear();
    }

    // later saves go after the newest generation of each copy
    if (found)
        system_generation = candidates[0].generation;
    for (unsigned copy = 0; copy < COPIES; copy++)
        for (unsigned index = 0; index < found; index++)
            if (candidates[index].copy == copy) {
                position[copy] = (uint8_t)((candidates[index].slot + 1) % POSITIONS);
                break;
            }

    access_release();
    if (restored)
        directory_settle();
    return restored;
}

// Blocks 0 to 3 of dies 0 and 1 are checked for the factory mark, unless
// they already hold a system page, because programming overwrites the mark.
void system_check_blocks(void)
{
    system_bad = 0;
    for (unsigned copy = 0; copy < COPIES; copy++)
        for (unsigned block = 0; block < SYSTEM_BLOCKS; block++) {
            uint32_t generation;
            bool bad = false;
            if (page_good(copy, block * PAGES_PER_BLOCK, KIND_HEADER, &generation, false))
                continue;
            for (unsigned page = 0; page < 2 && !bad; page++) {
                if (!access_run(copy, block * PAGES_PER_BLOCK + page, ACCESS_RAW)) {
                    bad = true;
                    break;
                }
                window_seek(FACTORY_MARK_WORD);
                bad = (reg_read(FILE_WINDOW_LOW) & 0xFFu) != 0xFFu;
            }
            if (bad)
                system_bad |= 1u << (copy * SYSTEM_BLOCKS + block);
        }
    for (unsigned copy = 0; copy < COPIES; copy++)
        position[copy] = 0;
    access_release();
}
