#include "firmware.h"

enum command {
    COMMAND_RECORD = 0x01,
    COMMAND_CLOSE = 0x02,
    COMMAND_PLAY = 0x03,
    COMMAND_LIST = 0x04,
    COMMAND_DELETE = 0x05,
    COMMAND_FORMAT = 0x06,
    COMMAND_SAVE = 0x07,
    COMMAND_IMAGE_WRITE = 0x08,
    COMMAND_IMAGE_CONFIRM = 0x09
};

struct play_job {
    bool active;
    struct file_entry *file;
    unsigned cursor;
    unsigned pushed;
    uint32_t target;
};

static struct play_job play;
static uint8_t last_sequence;
static uint32_t arguments[3];
static uint32_t results[3];
static bool reload_after_reply;

void recording_update(void)
{
    reg_write(FILE_CONTROL, directory_recording() ? 1u : 0u);
}

static unsigned command_record(void)
{
    unsigned stream = arguments[0];
    struct file_entry *file;
    uint32_t next;

    if (stream >= STREAMS || arguments[1] >= NO_FILE)
        return RESULT_BAD_ARGUMENT;
    if (directory_on_stream(stream))
        return RESULT_REFUSED;
    file = directory_find((uint16_t)arguments[1]);
    if (file)
        return file->state == FILE_RECORDING ? RESULT_REFUSED : RESULT_BAD_ARGUMENT;
    file = directory_add((uint16_t)arguments[1]);
    if (!file)
        return RESULT_REFUSED;

    next = reg_read(FILE_NEXT_SUPERBLOCK);
    reg_write(FILE_STREAM(stream), (arguments[1] << 16) | 1u);
    reg_write(FILE_CONTROL, 1);
    if (bus_error_take()) {
        file->state = FILE_FREE;
        reg_write(FILE_STREAM(stream), arguments[1] << 16);
        recording_update();
        return RESULT_BUS_ERROR;
    }
    file->state = FILE_RECORDING;
    file->stream = (uint8_t)stream;
    file->start = (uint16_t)next;
    return RESULT_DONE;
}

// The switch reports the open page of the stream with the last-page flag. A
// close of an empty open page reports nothing and leaves the CLOSING bit
// set, which the STREAM write below clears. The record bit goes off only
// after the last page is placed, because a page of a stream whose record bit
// is clear is dropped.
static unsigned command_close(void)
{
    unsigned stream = arguments[0];
    struct file_entry *file;
    bool flagged, unflagged;
    uint32_t start;

    if (stream >= STREAMS || !(file = directory_on_stream(stream)))
        return RESULT_BAD_ARGUMENT;

    // Padding and placing a partial page take under 100 us, so a bit still
    // set after 200 us means an empty open page. Pages that wait for a free
    // superblock are given the full 20 ms.
    reg_write(FILE_CLOSE, stream);
    flagged = wait_for(FILE_CLOSING, 1u << stream, 0, MICROSECONDS(200));
    if (!flagged && (reg_read(FILE_STATUS) & FILE_STATUS_EXHAUSTED))
        flagged = wait_for(FILE_CLOSING, 1u << stream, 0, MILLISECONDS(20));
    reg_write(FILE_STREAM(stream), (uint32_t)file->number << 16);
    if (bus_error_take())
        return RESULT_BUS_ERROR;
    file->state = FILE_CLOSED;
    recording_update();

    // The last page must be in flash before the search can find it. Other
    // streams can keep pages queued for long, so after a close that produced
    // the flagged last page the search is made again every 100 us while it
    // ends at a page without the flag. The close is done whatever the search
    // meets, and a count that could not be found is returned as 0xFFFF_FFFF.
    start = cycles();
    wait_for(FILE_STATUS, FILE_STATUS_QUEUED, 0, flagged ? MILLISECONDS(1) : MILLISECONDS(100));
    for (;;) {
        uint32_t pause;
        results[0] = file_pages(file, &unflagged);
        if (!flagged || !unflagged || cycles() - start > MILLISECONDS(100))
            break;
        for (pause = cycles(); cycles() - pause < MICROSECONDS(100);)
            watchdog_feed();
    }
    if (!(file->flags & FILE_PAGES_KNOWN))
        results[0] = 0xFFFFFFFFu;
    bus_error_seen = false;
    return RESULT_DONE;
}

// One extent per superblock. The queue holds four, and the main loop pushes
// the rest as it drains.
void play_pump(void)
{
    unsigned end, superblock, offset;
    struct file_entry *file = play.file;

    if (!play.active)
        return;
    end = reg_read(FILE_NEXT_SUPERBLOCK);
    while (play.pushed < file->superblocks) {
        bool last = play.pushed + 1 == file->superblocks;
        uint32_t pages = SUPERBLOCK_PAGES;

        if (((reg_read(PLAYBACK_STATUS) >> 4) & 0xFu) >= PLAYBACK_QUEUE_DEPTH)
            return;
        if (!map_next(file, &play.cursor, end, &superblock, &offset))
            break;
        if (last && (file->flags & FILE_PAGES_KNOWN))
            pages = file->pages - (file->superblocks - 1u) * SUPERBLOCK_PAGES;

        reg_write(PLAYBACK_EXTENT_SUPERBLOCK, superblock);
        reg_write(PLAYBACK_EXTENT_PAGES, pages << 16);
        reg_write(PLAYBACK_EXTENT_TARGET, play.target | (last ? EXTENT_STOP : 0u));
        reg_write(PLAYBACK_EXTENT_PUSH, 1);
        if (bus_error_take())
            break;
        play.pushed++;
    }
    play.active = false;
}

static unsigned command_play(void)
{
    struct file_entry *file;

    if (arguments[0] >= NO_FILE || (arguments[1] & ~0x71u) || !(file = directory_find((uint16_t)arguments[0])))
        return RESULT_BAD_ARGUMENT;
    if (file->state == FILE_RECORDING || play.active)
        return RESULT_REFUSED;

    play.active = true;
    play.file = file;
    play.cursor = file->start;
    play.pushed = 0;
    play.target = arguments[1];
    reg_write(PLAYBACK_CONTROL, 1);
    play_pump();
    results[0] = file->superblocks;
    return RESULT_DONE;
}

static unsigned command_list(void)
{
    struct file_entry *file = directory_at(arguments[0]);

    if (!file) {
        results[0] = NO_FILE;
        return RESULT_DONE;
    }
    if (file->state == FILE_RECORDING)
        file_count_superblocks(file);
    results[0] = file->number;
    results[1] = file->first;
    results[2] = file->superblocks | (file->state == FILE_RECORDING ? 1u << 31 : 0u);
    return RESULT_DONE;
}

static unsigned command_delete(void)
{
    struct file_entry *file;

    if (arguments[0] >= NO_FILE || !(file = directory_find((uint16_t)arguments[0])))
        return RESULT_BAD_ARGUMENT;
    if (file->state == FILE_RECORDING || (play.active && play.file == file))
        return RESULT_REFUSED;
    file->state = FILE_FREE;
    return RESULT_DONE;
}

static void table_fill(unsigned table, unsigned entries)
{
    reg_write(FILE_TABLE_ADDRESS, TABLE_ADDRESS(table, 0));
    for (unsigned index = 0; index < entries; index++) {
        reg_write(FILE_TABLE_DATA, 0);
        if ((index & 0xFFu) == 0)
            watchdog_feed();
    }
}

// A format from block 0 starts afresh. A format of a later range adds the
// marked blocks that it finds to the tables, so a scan can be split.
static unsigned command_format(void)
{
    unsigned first = arguments[0] & 0xFFFu;
    unsigned count = (arguments[0] >> 16) & 0xFFFu;

    if ((arguments[0] & 0xF000F000u) || first + count > SUPERBLOCKS)
        return RESULT_BAD_ARGUMENT;
    if (directory_recording() || play.active)
        return RESULT_REFUSED;

    // the tables refuse writes while pages are queued or scrub relocates
    reg_write(FILE_CONTROL, 0);
    scrub_stop();
    if (!wait_for(FILE_STATUS, FILE_STATUS_QUEUED | FILE_STATUS_RECOVERING, 0, MILLISECONDS(2000)) ||
        !wait_for(SCRUB_STATUS, SCRUB_RELOCATING, 0, MILLISECONDS(2000)))
        return bus_error_seen ? RESULT_BUS_ERROR : RESULT_REFUSED;

    if (first == 0) {
        table_fill(TABLE_MAP, SUPERBLOCKS);
        table_fill(TABLE_REMAP, DIES * REPLACEMENTS);
        table_fill(TABLE_COUNTS, DIES);
        reg_write(FILE_NEXT_SUPERBLOCK, FIRST_SUPERBLOCK);
        directory_clear();
        system_check_blocks();
    }

    if (count) {
        reg_write(FILE_SCAN_BLOCKS, first | (count << 16));
        reg_write(FILE_SCAN_START, 1);
        if (!wait_for(FILE_SCAN_STATUS, 1u, 0, MILLISECONDS(60000)))
            return bus_error_seen ? RESULT_BUS_ERROR : RESULT_REFUSED;
    }
    results[0] = reg_read(FILE_SCAN_STATUS) >> 16;
    if (bus_error_seen)
        return RESULT_BUS_ERROR;
    system_save();
    return RESULT_DONE;
}

static unsigned command_save(void)
{
    results[0] = system_save();
    return RESULT_DONE;
}

// The first write after a confirmation marks the image as being written, so
// the golden image never starts a half-written primary.
static unsigned command_image_write(void)
{
    uint32_t offset = arguments[0];
    uint32_t address = CFG_PRIMARY_BASE + offset;
    uint8_t bytes[4], present[4];

    if ((offset & 3u) || offset >= CFG_PRIMARY_SIZE || arguments[2] > 1)
        return RESULT_BAD_ARGUMENT;
    if (boot_state_read() != BOOT_WRITING && !boot_state_write(BOOT_WRITING))
        return RESULT_REFUSED;
    if (arguments[2] && !cfgflash_erase_sector(address))
        return RESULT_REFUSED;

    for (unsigned index = 0; index < 4; index++)
        bytes[index] = (uint8_t)(arguments[1] >> (8 * index));
    cfgflash_read(address, present, sizeof present);
    for (unsigned index = 0; index < 4; index++)
        if ((present[index] & bytes[index]) != bytes[index])
            return RESULT_REFUSED;
    return cfgflash_program(address, bytes, sizeof bytes) ? RESULT_DONE : RESULT_REFUSED;
}

static unsigned command_image_confirm(void)
{
    if (!boot_state_write(BOOT_UNTRIED))
        return RESULT_REFUSED;
    reload_after_reply = true;
    return RESULT_DONE;
}

static unsigned command_run(unsigned command)
{
    switch (command) {
    case COMMAND_RECORD:        return command_record();
    case COMMAND_CLOSE:         return command_close();
    case COMMAND_PLAY:          return command_play();
    case COMMAND_LIST:          return command_list();
    case COMMAND_DELETE:        return command_delete();
    case COMMAND_FORMAT:        return command_format();
    case COMMAND_SAVE:          return command_save();
    case COMMAND_IMAGE_WRITE:   return command_image_write();
    case COMMAND_IMAGE_CONFIRM: return command_image_confirm();
    default:                    return RESULT_UNKNOWN;
    }
}

// A command is new when its sequence number differs from the last one served.
void command_poll(void)
{
    uint32_t command = reg_read(HOST_COMMAND);
    unsigned sequence = (command >> 8) & 0xFFu;
    unsigned result;

    if (sequence == last_sequence)
        return;
    last_sequence = (uint8_t)sequence;

    for (unsigned index = 0; index < 3; index++) {
        arguments[index] = reg_read(HOST_ARGUMENT(index));
        results[index] = 0;
    }
    bus_error_clear();
    bus_error_seen = false;

    result = command_run(command & 0xFFu);
    if (bus_error_seen && result == RESULT_DONE)
        result = RESULT_BUS_ERROR;

    for (unsigned index = 0; index < 3; index++)
        reg_write(HOST_RESULT(index), results[index]);
    reg_write(HOST_REPLY, (sequence << 8) | result);

    // the configuration reloads one watchdog period later
    if (reload_after_reply)
        halt();
}

void command_start(void)
{
    last_sequence = (uint8_t)(reg_read(HOST_REPLY) >> 8);
}
