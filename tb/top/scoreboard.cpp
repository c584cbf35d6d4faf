#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "recmodel.h"

extern "C" {
int flash_peek(int channel, int target, int row, int column);
int flash_operation(int channel, int target);
void flash_add_program_fail(int channel, int target, int row);
void flash_add_factory_bad(int channel, int target, int block);
void flash_add_erase_fail(int channel, int target, int block);
void flash_inject_bits(int channel, int target, int row, int sector, int count, int sticky);
void flash_load_page(int channel, int target, int row, const unsigned char *data);
}

namespace {

const int channels = 8;
const int targets = 4;
const int dies = 32;
const int pages_per_block = 64;
const int superblock_pages = 2048;
const int first_replacement_block = 4032;
const int page_words = 1024;
const int correction_limit = 24;

// bit errors of a page's sectors under the error plan, up to and past the correction limit,
// the last two past it
const int plan_counts[8] = {0, 0, 1, 7, 16, 24, 25, 31};

uint32_t splitmix32(uint64_t x)
{
    uint64_t z = x + 0x9E3779B97F4A7C15ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    z = z ^ (z >> 31);
    return (uint32_t)z;
}

uint32_t stream_word(int stream, uint32_t index)
{
    return splitmix32((uint64_t)(uint32_t)stream << 32 | index);
}

int die_of(int channel, int target)
{
    return target * channels + channel;
}

struct Program {
    int channel;
    int target;
    int row;
    double time;
    bool failed = false;
    bool checked = false;
    bool during_suspend = false;
};

struct Page {
    int program;
    int stream;
    rm_metadata meta;
    bool superseded = false;
};

struct Decoder {
    int state = 0;
    int target = -1;
    int opcode = -1;
    std::vector<int> address;
    bool suspended = false;
};

struct Planned {
    int counts[4];
};

struct Scoreboard {
    int corrupt = 0;
    bool corrupted = false;
    int failures = 0;
    int checks = 0;
    int messages = 0;

    std::map<int, int> stream_of_file;
    std::map<int, int> file_of_stream;
    std::map<int, int64_t> acked;
    int64_t write_count_start = -1;

    Decoder decoders[channels][targets];
    std::vector<Program> programs;
    std::vector<Program> unconfirmed;
    std::vector<Page> pages;
    std::set<std::tuple<int, int, int>> bad_blocks;
    std::set<std::tuple<int, int, int>> fail_rows;
    std::set<std::pair<int, int>> remapped_blocks;

    // Error plan: every page programmed while it is on gets forced errors on
    // every read, a count per sector chosen from plan_counts by its die, row
    // and sector, and every read at the pins adds its counts to the totals.
    bool plan_on = false;
    uint32_t plan_seed = 0;
    std::map<std::tuple<int, int, int>, Planned> planned;
    int64_t plan_reads = 0;
    int64_t plan_corrected_bits = 0;
    int64_t plan_uncorrectable_sectors = 0;
    int64_t plan_correctable_sectors = 0;

    int64_t corrected_bits = 0;
    int uncorrectable_sectors = 0;
    int erases = 0;
    int resets = 0;
    int suspended_programs = 0;
    int loaded_pages = 0;

    // Programs into the replacement pool while a relocation may run are copies
    // made by scrub. They keep the metadata of their source page, so they are
    // checked against the stream content sector by sector, skipping the
    // sectors that the copy marks lost, and are left out of every other rule.
    bool relocation_on = false;
    std::vector<Program> relocated;
    std::vector<int> relocated_lost;
    std::map<int, int> block_commands;
    std::map<std::tuple<int, int, int>, std::vector<uint8_t>> loaded;

    void fail(const char *format, ...)
    {
        failures++;
        if (messages++ >= 40)
            return;
        va_list args;
        va_start(args, format);
        std::printf("scoreboard: FAIL ");
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }

    void expect(bool condition, const char *format, ...)
    {
        checks++;
        if (condition)
            return;
        failures++;
        if (messages++ >= 40)
            return;
        va_list args;
        va_start(args, format);
        std::printf("scoreboard: FAIL ");
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }

    void command(int channel, int target, int opcode)
    {
        Decoder &decoder = decoders[channel][target];
        // A data input that another command ends, as after a channel reset, programs nothing. The
        // file engine cannot know that and must treat the page like a failed program.
        if (opcode != 0x10 && decoder.opcode == 0x80 && decoder.address.size() == 5) {
            int row = decoder.address[2] | decoder.address[3] << 8 | decoder.address[4] << 16;
            unconfirmed.push_back({channel, target, row, 0.0});
        }
        if (opcode == 0x30 && decoder.opcode == 0x00 && decoder.target == target) {
            if (decoder.address.size() == 5)
                page_read(channel, target, decoder.address[2] | decoder.address[3] << 8 | decoder.address[4] << 16);
            else
                fail("ch%d t%d: READ with %zu address cycles", channel, target, decoder.address.size());
            decoder.opcode = -1;
            return;
        }
        if (opcode == 0x10 && decoder.opcode == 0x80 && decoder.target == target) {
            if (decoder.address.size() == 5) {
                int row = decoder.address[2] | decoder.address[3] << 8 | decoder.address[4] << 16;
                block_commands[row / pages_per_block]++;
                if (relocation_on && row / pages_per_block >= first_replacement_block) {
                    relocated.push_back({channel, target, row, 0.0});
                    decoder.opcode = -1;
                    return;
                }
                programs.push_back({channel, target, row, 0.0});
                programs.back().during_suspend = decoder.suspended;
                suspended_programs += decoder.suspended;
                if (plan_on)
                    plan_page(channel, target, row);
            } else {
                fail("ch%d t%d: PAGE PROGRAM with %zu address cycles", channel, target, decoder.address.size());
            }
            decoder.opcode = -1;
            return;
        }
        if (opcode == 0xD0 && decoder.opcode == 0x60 && decoder.target == target) {
            if (decoder.address.size() == 3) {
                int block = (decoder.address[0] | decoder.address[1] << 8 | decoder.address[2] << 16) / pages_per_block;
                block_commands[block]++;
                check_block_before_erase(channel, target, block);
                erases++;
            }
            decoder.opcode = -1;
            return;
        }
        if (opcode == 0xFF)
            resets++;
        // erase suspend and resume of "Flash devices"
        if (opcode == 0x61)
            decoder.suspended = true;
        if (opcode == 0xD2 || opcode == 0xFF)
            decoder.suspended = false;
        decoder.opcode = opcode;
        decoder.target = target;
        decoder.address.clear();
    }

    void address(int channel, int target, int value)
    {
        Decoder &decoder = decoders[channel][target];
        if (decoder.target == target)
            decoder.address.push_back(value);
    }

    int plan_count(int channel, int target, int row, int sector) const
    {
        uint32_t x = plan_seed ^ (uint32_t)(die_of(channel, target) * 0x9E3779B1u) ^ (uint32_t)(row * 0x85EBCA6Bu) ^
                     (uint32_t)(sector * 0xC2B2AE35u);
        x ^= x >> 15;
        x *= 0x2C1B3C6Du;
        x ^= x >> 12;
        // Sector 3's codeword holds the page's metadata record, whose valid
        // bytes and last-page flag decide what playback sends. A record past
        // the limit comes out with random bits, so sector 3 stays within it.
        return plan_counts[x % (sector == 3 ? 6 : 8)];
    }

    void plan_page(int channel, int target, int row)
    {
        Planned plan;
        for (int sector = 0; sector < 4; sector++) {
            plan.counts[sector] = plan_count(channel, target, row, sector);
            if (plan.counts[sector] > 0)
                flash_inject_bits(channel, target, row, sector, plan.counts[sector], 1);
        }
        planned[std::make_tuple(channel, target, row)] = plan;
    }

    void page_read(int channel, int target, int row)
    {
        auto found = planned.find(std::make_tuple(channel, target, row));
        if (found == planned.end())
            return;
        plan_reads++;
        for (int count : found->second.counts) {
            if (count > correction_limit)
                plan_uncorrectable_sectors++;
            else if (count > 0) {
                plan_correctable_sectors++;
                plan_corrected_bits += count;
            }
        }
    }

    // the planned counts of the page that holds a stream's page, -1 when it is not in flash
    int planned_count(int stream, uint32_t sequence, int sector) const
    {
        for (const Page &page : pages) {
            if (page.superseded || page.stream != stream || page.meta.page_sequence != sequence)
                continue;
            const Program &program = programs[page.program];
            auto found = planned.find(std::make_tuple(program.channel, program.target, program.row));
            return found == planned.end() ? 0 : found->second.counts[sector];
        }
        return -1;
    }

    // a block about to be erased must have had its pages checked first
    void check_block_before_erase(int channel, int target, int block)
    {
        for (size_t index = 0; index < programs.size(); index++) {
            Program &program = programs[index];
            if (!program.checked && program.channel == channel && program.target == target &&
                program.row / pages_per_block == block)
                check_program((int)index);
        }
    }

    // A query during a run checks every program that has finished. The last
    // program of a target that is still in tPROG is left for later, because
    // the flash model stores the page only when the program ends.
    void check_finished()
    {
        std::map<std::pair<int, int>, size_t> last;
        for (size_t index = 0; index < programs.size(); index++)
            last[{programs[index].channel, programs[index].target}] = index;
        for (size_t index = 0; index < programs.size(); index++) {
            Program &program = programs[index];
            if (program.checked)
                continue;
            if (last[{program.channel, program.target}] == index && flash_operation(program.channel, program.target) == 2)
                continue;
            check_program((int)index);
        }
    }

    void read_page(const Program &program, std::vector<uint8_t> &page)
    {
        page.resize(RM_PAGE_BYTES);
        for (int column = 0; column < RM_PAGE_BYTES; column++)
            page[column] = (uint8_t)flash_peek(program.channel, program.target, program.row, column);
    }

    bool failing_program(const Program &program)
    {
        int block = program.row / pages_per_block;
        auto block_key = std::make_tuple(program.channel, program.target, block);
        if (bad_blocks.count(block_key))
            return true;
        if (fail_rows.count(std::make_tuple(program.channel, program.target, program.row))) {
            bad_blocks.insert(block_key);
            return true;
        }
        return false;
    }

    void check_program(int index)
    {
        Program &program = programs[index];
        program.checked = true;
        if (failing_program(program)) {
            program.failed = true;
            return;
        }

        std::vector<uint8_t> page;
        read_page(program, page);
        int die = die_of(program.channel, program.target);
        int block = program.row / pages_per_block;
        int page_number = program.row % pages_per_block;

        std::vector<uint8_t> decoded = page;
        int strength = 0;
        int lost = 0;
        int corrected[4] = {};
        int result = rm_page_decode(decoded.data(), &strength, &lost, corrected);
        for (int sector = 0; sector < 4; sector++)
            corrected_bits += corrected[sector];
        for (int sector = 0; sector < 4; sector++)
            uncorrectable_sectors += result >> sector & 1;
        expect(result == 0 && strength == 24 && lost == 0,
               "die %d block %d page %d: decode result %d, strength %d, lost mask %d", die, block, page_number,
               result, strength, lost);

        rm_metadata meta;
        rm_metadata_unpack(&page[RM_METADATA_OFFSET], &meta);
        auto file = stream_of_file.find(meta.file);
        if (file == stream_of_file.end()) {
            fail("die %d block %d page %d: file number 0x%04x belongs to no stream", die, block, page_number,
                 meta.file);
            return;
        }
        int stream = file->second;

        expect(meta.valid_bytes >= 4 && meta.valid_bytes <= RM_DATA_BYTES && meta.valid_bytes % 4 == 0,
               "stream %d page %u: valid bytes %u", stream, meta.page_sequence, meta.valid_bytes);
        expect((meta.flags & ~1) == 0, "stream %d page %u: flags 0x%02x", stream, meta.page_sequence, meta.flags);
        expect(page[RM_METADATA_OFFSET + 15] == 0, "stream %d page %u: metadata byte 15 is 0x%02x", stream,
               meta.page_sequence, page[RM_METADATA_OFFSET + 15]);

        // expected page from the stream content
        std::vector<uint8_t> data(RM_DATA_BYTES, 0xFF);
        int valid = std::min<int>(meta.valid_bytes, RM_DATA_BYTES);
        for (int word = 0; word < valid / 4; word++) {
            uint32_t value = stream_word(stream, (uint32_t)(meta.page_sequence * page_words + word));
            for (int byte = 0; byte < 4; byte++)
                data[4 * word + byte] = (uint8_t)(value >> (8 * byte));
        }
        if (corrupt && !corrupted) {
            data[100] ^= 0x01;
            corrupted = true;
            std::printf("scoreboard: expected byte 100 of stream %d page %u corrupted on request\n", stream,
                        meta.page_sequence);
        }
        rm_metadata expected_meta = meta;
        expected_meta.flags &= 1;
        uint8_t metadata[RM_METADATA_BYTES];
        rm_metadata_pack(&expected_meta, metadata);
        std::vector<uint8_t> expected(RM_PAGE_BYTES);
        rm_page_build(data.data(), metadata, 24, 0, expected.data());

        int differing = 0;
        int first = -1;
        for (int byte = 0; byte < RM_PAGE_BYTES; byte++)
            if (page[byte] != expected[byte]) {
                if (first < 0)
                    first = byte;
                differing++;
            }
        expect(differing == 0, "stream %d page %u (die %d block %d page %d): %d bytes differ, first at %d "
               "(0x%02x, expected 0x%02x)", stream, meta.page_sequence, die, block, page_number, differing, first,
               first < 0 ? 0 : page[first], first < 0 ? 0 : expected[first]);

        pages.push_back({index, stream, meta});
    }

    void check_relocated(size_t index)
    {
        const Program &program = relocated[index];
        std::vector<uint8_t> page;
        read_page(program, page);
        int die = die_of(program.channel, program.target);
        int strength = 0;
        int lost = 0;
        int corrected[4] = {};
        int result = rm_page_decode(page.data(), &strength, &lost, corrected);
        relocated_lost.push_back(lost);
        expect(result == 0 && strength == 24, "relocated copy on die %d row %d: decode result %d, strength %d", die,
               program.row, result, strength);
        rm_metadata meta;
        rm_metadata_unpack(&page[RM_METADATA_OFFSET], &meta);
        auto file = stream_of_file.find(meta.file);
        if (file == stream_of_file.end()) {
            fail("relocated copy on die %d row %d: file number 0x%04x belongs to no stream", die, program.row,
                 meta.file);
            return;
        }
        int valid = std::min<int>(meta.valid_bytes, RM_DATA_BYTES);
        int differing = 0;
        for (int byte = 0; byte < valid; byte++) {
            int sector = byte / RM_SECTOR_BYTES;
            if (lost >> sector & 1)
                continue;
            uint32_t value = stream_word(file->second, (uint32_t)(meta.page_sequence * page_words + byte / 4));
            uint8_t want = (uint8_t)(value >> (8 * (byte % 4)));
            differing += page[sector * RM_SECTOR_PITCH + byte % RM_SECTOR_BYTES] != want;
        }
        expect(differing == 0, "relocated copy of stream %d page %u on die %d row %d: %d bytes differ in sectors "
               "not marked lost (mask 0x%x)", file->second, meta.page_sequence, die, program.row, differing, lost);
    }

    // an earlier copy of a page counts as superseded when the page was written again on the same die
    // in a replacement block, which the file engine does after a failed or unconfirmed program
    std::set<std::pair<int, int>> abandoned;

    void find_superseded()
    {
        for (const Program &program : programs)
            if (program.failed)
                abandoned.insert({die_of(program.channel, program.target), program.row / pages_per_block});
        for (const Program &program : unconfirmed)
            abandoned.insert({die_of(program.channel, program.target), program.row / pages_per_block});
        for (const auto &block : remapped_blocks)
            abandoned.insert(block);

        std::map<std::pair<int, uint32_t>, std::vector<Page *>> copies;
        for (Page &page : pages)
            copies[{page.stream, page.meta.page_sequence}].push_back(&page);
        for (auto &[key, list] : copies) {
            if (list.size() < 2)
                continue;
            Page *survivor = list.back();
            const Program &last = programs[survivor->program];
            for (size_t i = 0; i + 1 < list.size(); i++) {
                const Program &earlier = programs[list[i]->program];
                bool same_die = die_of(earlier.channel, earlier.target) == die_of(last.channel, last.target);
                bool same_count = list[i]->meta.write_count == survivor->meta.write_count;
                bool replaced = last.row / pages_per_block >= first_replacement_block;
                expect(same_die && same_count && replaced,
                       "stream %d page %u is in flash more than once (write counts %u and %u)", key.first,
                       key.second, list[i]->meta.write_count, survivor->meta.write_count);
                list[i]->superseded = true;
                abandoned.insert({die_of(earlier.channel, earlier.target), list[i]->meta.superblock});
                superseded++;
            }
        }
    }

    int superseded = 0;
    int failed_programs = 0;

    // streams: every acknowledged word once and in order
    void check_streams()
    {
        std::map<int, std::map<uint32_t, const Page *>> by_stream;
        for (const Page &page : pages)
            if (!page.superseded)
                by_stream[page.stream][page.meta.page_sequence] = &page;

        for (auto &[stream, words] : acked) {
            int64_t expected_pages = (words + page_words - 1) / page_words;
            auto &list = by_stream[stream];
            int64_t in_flash = 0;
            for (int64_t n = 0; n < expected_pages; n++) {
                auto found = list.find((uint32_t)n);
                if (found == list.end()) {
                    fail("stream %d page %lld is missing", stream, (long long)n);
                    continue;
                }
                const rm_metadata &meta = found->second->meta;
                bool last = n == expected_pages - 1;
                int64_t valid = last ? 4 * (words - n * page_words) : RM_DATA_BYTES;
                expect(meta.valid_bytes == valid, "stream %d page %lld: %u valid bytes, expected %lld", stream,
                       (long long)n, meta.valid_bytes, (long long)valid);
                // a close finds no open page after a full one, so a full last page may go unflagged
                bool flag = meta.flags & 1;
                bool flag_ok = last ? flag || valid == RM_DATA_BYTES : !flag;
                expect(flag_ok, "stream %d page %lld: last-page flag %d", stream, (long long)n, (int)flag);
                in_flash += meta.valid_bytes / 4;
            }
            expect((int64_t)list.size() == expected_pages, "stream %d: %zu pages in flash, expected %lld", stream,
                   list.size(), (long long)expected_pages);
            expect(in_flash == words, "stream %d: %lld words in flash, %lld acknowledged", stream,
                   (long long)in_flash, (long long)words);
        }
        for (auto &[stream, list] : by_stream)
            expect(acked.count(stream) != 0, "stream %d has %zu pages in flash but was not recording", stream,
                   list.size());
    }

    // superblock layout of the page format
    struct Superblock {
        int file = -1;
        int offset = -1;
        int64_t opened = -1;
        int64_t closed = -1;
        std::vector<std::pair<int64_t, int>> counts;
    };

    void check_layout()
    {
        std::map<std::pair<int, int>, Superblock> superblocks;
        std::map<std::tuple<int, int>, std::pair<int, int>> block_owner;
        std::map<int, int> file_of_superblock;

        for (const Page &page : pages) {
            const Program &program = programs[page.program];
            int die = die_of(program.channel, program.target);
            int block = program.row / pages_per_block;
            int within = (int)(page.meta.page_sequence % superblock_pages);
            int offset = ((die - within) % dies + dies) % dies;
            auto key = std::make_pair((int)page.meta.file, (int)page.meta.superblock);
            Superblock &superblock = superblocks[key];
            if (superblock.offset < 0)
                superblock.offset = offset;
            expect(superblock.offset == offset, "file 0x%04x superblock %u page %d on die %d, offset %d against %d",
                   page.meta.file, page.meta.superblock, within, die, offset, superblock.offset);
            expect(program.row % pages_per_block == within / dies, "file 0x%04x superblock %u page %d at block page %d",
                   page.meta.file, page.meta.superblock, within, program.row % pages_per_block);

            auto owner = file_of_superblock.find(page.meta.superblock);
            if (owner == file_of_superblock.end())
                file_of_superblock[page.meta.superblock] = page.meta.file;
            else
                expect(owner->second == page.meta.file, "superblock %u holds files 0x%04x and 0x%04x",
                       page.meta.superblock, owner->second, page.meta.file);

            bool replacement = block >= first_replacement_block;
            if (!replacement)
                expect(block == page.meta.superblock, "file 0x%04x superblock %u page %d in block %d of die %d",
                       page.meta.file, page.meta.superblock, within, block, die);
            else
                expect(abandoned.count({die, (int)page.meta.superblock}) != 0,
                       "superblock %u on die %d uses replacement block %d without a failed, unconfirmed or remapped block",
                       page.meta.superblock, die, block);
            auto block_key = std::make_tuple(die, block);
            auto held = block_owner.find(block_key);
            if (held == block_owner.end())
                block_owner[block_key] = key;
            else
                expect(held->second == key, "die %d block %d holds two superblocks", die, block);
        }

        // pages of each block in ascending order, write counts ascending on each die
        std::map<std::tuple<int, int, int>, int> last_page;
        std::map<int, int64_t> last_count;
        std::map<int, const Page *> page_of_program;
        for (const Page &page : pages)
            if (!page.superseded)
                page_of_program[page.program] = &page;
        for (size_t index = 0; index < programs.size(); index++) {
            const Program &program = programs[index];
            auto key = std::make_tuple(program.channel, program.target, program.row / pages_per_block);
            auto found = last_page.find(key);
            int page_number = program.row % pages_per_block;
            if (found != last_page.end())
                expect(page_number > found->second, "ch%d t%d block %d: page %d programmed after page %d",
                       program.channel, program.target, program.row / pages_per_block, page_number, found->second);
            last_page[key] = page_number;
            // a program run during a suspended erase overtakes the erasing block's page (File engine,
            // section Erase suspend), so it is left out of the order of its die
            auto good = page_of_program.find((int)index);
            if (good == page_of_program.end() || program.during_suspend)
                continue;
            int die = die_of(program.channel, program.target);
            int64_t count = good->second->meta.write_count;
            auto previous = last_count.find(die);
            if (previous != last_count.end())
                expect(count > previous->second, "die %d: write count %lld after %lld", die, (long long)count,
                       (long long)previous->second);
            last_count[die] = count;
        }

        check_open_dies(superblocks);
    }

    // superblock opens replayed in write-count order, the order in which the file engine takes pages
    void check_open_dies(std::map<std::pair<int, int>, Superblock> &superblocks)
    {
        std::vector<const Page *> order;
        for (const Page &page : pages)
            if (!page.superseded)
                order.push_back(&page);
        std::sort(order.begin(), order.end(),
                  [](const Page *a, const Page *b) { return a->meta.write_count < b->meta.write_count; });

        // after a reset the most recently opened superblock is taken as offset 0 with no page written
        std::map<std::pair<int, int>, int> written;
        std::set<std::pair<int, int>> open;
        std::pair<int, int> latest(-1, -1);
        for (const Page *page : order) {
            auto key = std::make_pair((int)page->meta.file, (int)page->meta.superblock);
            Superblock &superblock = superblocks[key];
            if (!written.count(key)) {
                std::set<int> taken;
                for (const auto &other : open) {
                    int next = (superblocks[other].offset + written[other]) % dies;
                    taken.insert(next);
                    expect(next != superblock.offset,
                           "superblock %d opened with next die %d, already the next die of open superblock %d",
                           key.second, superblock.offset, other.second);
                }
                int reference = latest.first < 0 ? 0 : (superblocks[latest].offset + written[latest]) % dies;
                int chosen = -1;
                for (int step = 1; step <= dies && chosen < 0; step++) {
                    int die = (reference + step) % dies;
                    if (!taken.count(die))
                        chosen = die;
                }
                expect(chosen == superblock.offset, "superblock %d opened with offset %d, the placement rule gives %d",
                       key.second, superblock.offset, chosen);
                open.insert(key);
                latest = key;
            }
            written[key]++;
            if ((page->meta.flags & 1) || written[key] == superblock_pages)
                open.erase(key);
        }
    }

    // a failed program must be repeated on the same die in a replacement block
    void check_failures()
    {
        std::map<std::tuple<int, int>, std::pair<int, int>> superblock_of_block;
        std::map<std::pair<int, int>, int> offset;
        for (const Page &page : pages) {
            int within = (int)(page.meta.page_sequence % superblock_pages);
            const Program &program = programs[page.program];
            int die = die_of(program.channel, program.target);
            offset[{page.meta.file, page.meta.superblock}] = ((die - within) % dies + dies) % dies;
            superblock_of_block[{die, (int)page.meta.superblock}] = {page.meta.file, page.meta.superblock};
        }

        std::vector<Program> repeated = unconfirmed;
        for (const Program &program : programs)
            if (program.failed)
                repeated.push_back(program);
        for (const Program &program : repeated) {
            int die = die_of(program.channel, program.target);
            int block = program.row / pages_per_block;
            auto owner = superblock_of_block.find({die, block});
            if (owner == superblock_of_block.end()) {
                fail("failed program on die %d block %d page %d belongs to no superblock in flash", die, block,
                     program.row % pages_per_block);
                continue;
            }
            int within = (program.row % pages_per_block) * dies + ((die - offset[owner->second]) % dies + dies) % dies;
            bool found = false;
            for (const Page &page : pages) {
                const Program &rewrite = programs[page.program];
                if (page.meta.file == owner->second.first && page.meta.superblock == owner->second.second &&
                    (int)(page.meta.page_sequence % superblock_pages) == within &&
                    die_of(rewrite.channel, rewrite.target) == die &&
                    rewrite.row / pages_per_block >= first_replacement_block)
                    found = true;
            }
            expect(found, "failed program of superblock %d page %d on die %d has no copy in a replacement block",
                   owner->second.second, within, die);
        }
    }

    void check_write_counts(int64_t final_count)
    {
        std::vector<int64_t> counts;
        for (const Page &page : pages)
            if (!page.superseded)
                counts.push_back(page.meta.write_count);
        std::sort(counts.begin(), counts.end());
        if (counts.empty())
            return;
        int duplicates = 0;
        int64_t gaps = 0;
        for (size_t i = 1; i < counts.size(); i++) {
            if (counts[i] == counts[i - 1])
                duplicates++;
            else
                gaps += counts[i] - counts[i - 1] - 1;
        }
        expect(duplicates == 0, "%d write counts are used twice", duplicates);
        expect(gaps == 0, "write counts leave %lld gaps", (long long)gaps);
        if (write_count_start >= 0)
            expect(counts.front() >= write_count_start, "write count %lld is below the start value %lld",
                   (long long)counts.front(), (long long)write_count_start);
        if (final_count >= 0)
            expect(final_count > counts.back(), "WRITE_COUNT %lld is not above the last page's %lld",
                   (long long)final_count, (long long)counts.back());
    }
};

Scoreboard board;

}

extern "C" {

void sb_init(int corrupt)
{
    board.corrupt = corrupt;
}

void sb_stream(int stream, int file)
{
    board.stream_of_file[file] = stream;
    board.file_of_stream[stream] = file;
}

void sb_write_count_start(int count)
{
    board.write_count_start = (uint32_t)count;
}

void sb_program_fail(int channel, int target, int block, int page)
{
    int row = block * pages_per_block + page;
    board.fail_rows.insert(std::make_tuple(channel, target, row));
    flash_add_program_fail(channel, target, row);
}

// a factory bad block, which the file engine must remap from page 0 after its scan
void sb_factory_bad(int channel, int target, int block)
{
    board.bad_blocks.insert(std::make_tuple(channel, target, block));
    board.remapped_blocks.insert({die_of(channel, target), block});
    flash_add_factory_bad(channel, target, block);
}

// an erase that fails and grows a bad block, whose superblock then moves to a replacement on that die
void sb_erase_fail(int channel, int target, int block)
{
    board.bad_blocks.insert(std::make_tuple(channel, target, block));
    board.remapped_blocks.insert({die_of(channel, target), block});
    flash_add_erase_fail(channel, target, block);
}

// the error plan for every page programmed from now on, until it is switched off
void sb_error_plan(int on, int seed)
{
    board.plan_on = on != 0;
    board.plan_seed = (uint32_t)seed;
}

// what the reads of planned pages at the pins must have met so far
void sb_plan_totals(long long *reads, long long *corrected_bits, long long *correctable_sectors,
                    long long *uncorrectable_sectors)
{
    *reads = board.plan_reads;
    *corrected_bits = board.plan_corrected_bits;
    *correctable_sectors = board.plan_correctable_sectors;
    *uncorrectable_sectors = board.plan_uncorrectable_sectors;
}

// planned errors in a sector of a stream's page, -1 when the page is not in flash
int sb_planned_count(int stream, int sequence, int sector)
{
    board.check_finished();
    return board.planned_count(stream, (uint32_t)sequence, sector);
}

void sb_inject(int channel, int target, int row, int sector, int count)
{
    flash_inject_bits(channel, target, row, sector, count, 1);
}

// where the page of a stream was programmed
int sb_page_location(int stream, int sequence, int *channel, int *target, int *row)
{
    board.check_finished();
    for (const Page &page : board.pages)
        if (page.stream == stream && page.meta.page_sequence == (uint32_t)sequence) {
            const Program &program = board.programs[page.program];
            *channel = program.channel;
            *target = program.target;
            *row = program.row;
            return 1;
        }
    return 0;
}

void sb_relocation(int on)
{
    board.relocation_on = on != 0;
}

int sb_relocated_programs()
{
    while (board.relocated_lost.size() < board.relocated.size())
        board.check_relocated(board.relocated_lost.size());
    return (int)board.relocated.size();
}

// lost-sector mask of a relocated copy as programmed, -1 when there is none
int sb_relocated_lost(int index)
{
    sb_relocated_programs();
    return index >= 0 && index < (int)board.relocated_lost.size() ? board.relocated_lost[index] : -1;
}

// programs and erases at the pins of a block number on any die
int sb_block_commands(int block)
{
    auto found = board.block_commands.find(block);
    return found == board.block_commands.end() ? 0 : found->second;
}

// pages loaded through the back door whose bytes in flash differ from those loaded
int sb_loaded_changed()
{
    int changed = 0;
    for (const auto &[key, bytes] : board.loaded) {
        Program place{std::get<0>(key), std::get<1>(key), std::get<2>(key), 0.0};
        std::vector<uint8_t> page;
        board.read_page(place, page);
        changed += page != bytes;
    }
    return changed;
}

// distinct pages of a stream in flash so far
int sb_stream_pages(int stream)
{
    board.check_finished();
    std::set<uint32_t> sequences;
    for (const Page &page : board.pages)
        if (page.stream == stream)
            sequences.insert(page.meta.page_sequence);
    return (int)sequences.size();
}

// The superblocks of a stream's file in page order, from the pages in flash:
// extent index gives the superblock, its first page n and the number of pages.
int sb_file_extent(int stream, int index, int *superblock, int *first_page, int *pages)
{
    board.check_finished();
    std::map<uint32_t, std::pair<int, int>> extents;
    std::map<uint32_t, uint32_t> first_sequence;
    for (const Page &page : board.pages) {
        if (page.superseded || page.stream != stream)
            continue;
        int within = (int)(page.meta.page_sequence % superblock_pages);
        auto found = extents.find(page.meta.superblock);
        if (found == extents.end()) {
            extents[page.meta.superblock] = {within, 1};
            first_sequence[page.meta.superblock] = page.meta.page_sequence;
        } else {
            found->second.first = std::min(found->second.first, within);
            found->second.second++;
            first_sequence[page.meta.superblock] = std::min(first_sequence[page.meta.superblock],
                                                            page.meta.page_sequence);
        }
    }
    std::vector<std::pair<uint32_t, uint32_t>> order;
    for (const auto &[block, sequence] : first_sequence)
        order.push_back({sequence, block});
    std::sort(order.begin(), order.end());
    if (index < 0 || index >= (int)order.size())
        return 0;
    uint32_t block = order[index].second;
    *superblock = (int)block;
    *first_page = extents[block].first;
    *pages = extents[block].second;
    return 1;
}

// A page of a stream stored through the flash model's back door, built with
// t = 32 when the strength byte is 0x20 and t = 24 otherwise, and then given
// that byte in all eight copies of its code-strength field. It stands for a
// page written by another image. Its metadata record is encoded with
// valid_bytes and flags and stored with stored_bytes and stored_flags, so a
// read with sector 3 past the limit shows the stored ones.
void sb_load_page_record(int channel, int target, int row, int stream, int sequence, int superblock, int strength,
                         int write_count, int valid_bytes, int flags, int stored_bytes, int stored_flags)
{
    std::vector<uint8_t> data(RM_DATA_BYTES);
    for (int word = 0; word < page_words; word++) {
        uint32_t value = stream_word(stream, (uint32_t)(sequence * page_words + word));
        for (int byte = 0; byte < 4; byte++)
            data[4 * word + byte] = (uint8_t)(value >> (8 * byte));
    }
    rm_metadata meta = {};
    meta.file = (uint16_t)board.file_of_stream[stream];
    meta.page_sequence = (uint32_t)sequence;
    meta.superblock = (uint16_t)superblock;
    meta.write_count = (uint32_t)write_count;
    meta.valid_bytes = (uint16_t)valid_bytes;
    meta.flags = (uint8_t)flags;
    uint8_t metadata[RM_METADATA_BYTES];
    rm_metadata_pack(&meta, metadata);
    std::vector<uint8_t> page(RM_PAGE_BYTES);
    rm_page_build(data.data(), metadata, strength == 0x20 ? 32 : 24, 0, page.data());
    for (int copy = 0; copy < 8; copy++)
        page[RM_PAGE_BYTES - 16 + copy] = (uint8_t)strength;
    meta.valid_bytes = (uint16_t)stored_bytes;
    meta.flags = (uint8_t)stored_flags;
    rm_metadata_pack(&meta, &page[RM_METADATA_OFFSET]);
    flash_load_page(channel, target, row, page.data());
    board.loaded[std::make_tuple(channel, target, row)] = page;
    board.loaded_pages++;
}

void sb_load_page(int channel, int target, int row, int stream, int sequence, int superblock, int strength,
                  int write_count)
{
    sb_load_page_record(channel, target, row, stream, sequence, superblock, strength, write_count, RM_DATA_BYTES,
                        0, RM_DATA_BYTES, 0);
}

// one command or address cycle, latched at the rising edge of WE#
void sb_flash_cycle(int channel, int ce_n, int cle, int ale, int dq)
{
    int target = -1;
    for (int t = 0; t < targets; t++)
        if (!(ce_n >> t & 1)) {
            if (target >= 0) {
                board.fail("ch%d: two CE# low in one write cycle", channel);
                return;
            }
            target = t;
        }
    if (target < 0)
        return;
    if (cle && !ale)
        board.command(channel, target, dq & 0xFF);
    else if (ale && !cle)
        board.address(channel, target, dq & 0xFF);
}

void sb_acked(int stream, long long words)
{
    board.acked[stream] = words;
}

int sb_programs()
{
    return (int)board.programs.size();
}

// programs that the file engine must have seen fail: failed ones and those written again
int sb_failed_programs()
{
    return board.failed_programs + board.superseded;
}

// data inputs ended without 10h, which the file engine must count as program failures too
int sb_unconfirmed_programs()
{
    return (int)board.unconfirmed.size();
}

// programs confirmed on a target between an erase suspend and its resume
int sb_suspended_programs()
{
    return board.suspended_programs;
}

int sb_failures()
{
    return board.failures;
}

void sb_fail(const char *text)
{
    board.fail("%s", text);
}

int sb_finish(long long final_write_count)
{
    for (size_t index = 0; index < board.programs.size(); index++)
        if (!board.programs[index].checked)
            board.check_program((int)index);
    int failed_programs = 0;
    for (const Program &program : board.programs)
        failed_programs += program.failed;

    board.failed_programs = failed_programs;
    board.find_superseded();
    board.check_streams();
    board.check_layout();
    board.check_failures();
    board.check_write_counts(final_write_count);
    sb_relocated_programs();
    if (board.corrupt)
        board.expect(board.corrupted, "the requested corruption found no page to corrupt");

    std::printf("scoreboard: %zu programs, %zu pages compared, %d superseded copies, %d failed programs, "
                "%zu unconfirmed programs, %d erases, %d target resets\n", board.programs.size(), board.pages.size(),
                board.superseded, failed_programs, board.unconfirmed.size(), board.erases, board.resets);
    std::printf("scoreboard: %lld bits corrected and %d sectors uncorrectable in the pages as programmed\n",
                (long long)board.corrected_bits, board.uncorrectable_sectors);
    std::printf("scoreboard: %d checks, %d failed\n", board.checks, board.failures);
    return board.failures;
}

void sb_exit(int status)
{
    std::fflush(stdout);
    std::exit(status);
}

}
