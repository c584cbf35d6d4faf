#ifndef REGISTERS_H
#define REGISTERS_H

#include <stdint.h>

#define REGISTER_WINDOW 0x80000000u
#define LOCAL_BASE      0x90000000u

// local registers
#define LOCAL_CYCLES      0x0
#define LOCAL_BUS_ERROR   0x4
#define LOCAL_CFG_DATA    0x8
#define LOCAL_CFG_CONTROL 0xC

// global block
#define GLOBAL_ID           0x0000
#define GLOBAL_VERSION      0x0004
#define GLOBAL_CAPABILITY   0x0008
#define GLOBAL_STATUS       0x0014
#define GLOBAL_BOOT         0x0018
#define GLOBAL_WATCHDOG     0x001C
#define HOST_COMMAND        0x0020
#define HOST_ARGUMENT(n)    (0x0024 + 4 * (n))
#define HOST_REPLY          0x0030
#define HOST_RESULT(n)      (0x0034 + 4 * (n))

#define ID_VALUE            0x53535243u
#define BOOT_IS_PRIMARY     0x1u
#define BOOT_IS_CONFIRMED   0x2u

// switch
#define SWITCH_SLOTS_FREE     0x1000
#define SWITCH_SECDED_DOUBLE  0x100C

// file engine
#define FILE_CONTROL          0x2000
#define FILE_STATUS           0x2004
#define FILE_STREAM(s)        (0x2010 + 4 * (s))
#define FILE_CLOSE            0x2060
#define FILE_PROGRAM_FAILURES 0x2068
#define FILE_ERASE_FAILURES   0x206C
#define FILE_WRITE_COUNT      0x2070
#define FILE_NEXT_SUPERBLOCK  0x2074
#define FILE_CLOSING          0x207C
#define FILE_TABLE_ADDRESS    0x2084
#define FILE_TABLE_DATA       0x2088
#define FILE_DIES_STOPPED     0x208C
#define FILE_ACCESS_ADDRESS   0x2090
#define FILE_ACCESS_COMMAND   0x2094
#define FILE_ACCESS_STATUS    0x2098
#define FILE_ACCESS_RESULT    0x209C
#define FILE_WINDOW_ADDRESS   0x20A0
#define FILE_WINDOW_LOW       0x20A4
#define FILE_WINDOW_HIGH      0x20A8
#define FILE_SCAN_BLOCKS      0x20AC
#define FILE_SCAN_START       0x20B0
#define FILE_SCAN_STATUS      0x20B4
#define FILE_READ_FAILURES    0x20BC

#define FILE_STATUS_QUEUED     0x3Fu
#define FILE_STATUS_EXHAUSTED  (1u << 8)
#define FILE_STATUS_RECOVERING (1u << 11)

#define TABLE_MAP     0u
#define TABLE_REMAP   1u
#define TABLE_COUNTS  2u
#define TABLE_ADDRESS(table, index) (((table) << 12) | ((index) & 0xFFFu))

#define MAP_OPENED    (1u << 31)

#define ACCESS_READ    1u
#define ACCESS_RAW     2u
#define ACCESS_PROGRAM 3u
#define ACCESS_ERASE   4u
#define ACCESS_RELEASE 5u

#define ACCESS_BUSY    0x1u
#define ACCESS_HELD    0x2u

#define WINDOW_SPARE   (1u << 9)

// scrub
#define SCRUB_CONTROL               0x2100
#define SCRUB_STATUS                0x2104
#define SCRUB_RANGE                 0x2110
#define SCRUB_PAGES_READ            0x2118
#define SCRUB_BITS_CORRECTED        0x211C
#define SCRUB_SECTORS_UNCORRECTABLE 0x2120
#define SCRUB_RELOCATIONS           0x2124
#define SCRUB_RELOCATION_FAILURES   0x2128
#define SCRUB_PAGES_UNKNOWN         0x212C
#define SCRUB_LAST_RELOCATION       0x2130

#define SCRUB_RELOCATING  0x1u
#define SCRUB_RANGE_DONE  0x2u

// decoders
#define DECODER_STATUS                0x4000
#define DECODER_SECTORS_UNCORRECTABLE 0x4010
#define DECODER_PAGES_UNKNOWN         0x4018

// playback
#define PLAYBACK_CONTROL           0x5000
#define PLAYBACK_STATUS            0x5004
#define PLAYBACK_EXTENT_SUPERBLOCK 0x5008
#define PLAYBACK_EXTENT_PAGES      0x500C
#define PLAYBACK_EXTENT_TARGET     0x5010
#define PLAYBACK_EXTENT_PUSH       0x5014
#define PLAYBACK_SECTORS_LOST      0x5020
#define PLAYBACK_PAGES_UNREADABLE  0x5024

#define PLAYBACK_QUEUE_DEPTH  4u
#define EXTENT_STOP           (1u << 8)

// flash geometry
#define DIES               32u
#define PAGES_PER_BLOCK    64u
#define SUPERBLOCK_PAGES   2048u
#define FIRST_SUPERBLOCK   4u
#define REPLACEMENT_BASE   4032u
#define REPLACEMENTS       64u
#define SUPERBLOCKS        4096u
#define PAGE_WORDS         512u
#define FACTORY_MARK_WORD  491u

#endif
