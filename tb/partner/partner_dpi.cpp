#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "partner.h"

namespace {

std::vector<std::unique_ptr<partner::Partner>> instances;

partner::Partner &at(int handle)
{
    if (handle < 0 || handle >= (int)instances.size()) {
        std::fprintf(stderr, "link partner: bad handle %d\n", handle);
        std::abort();
    }
    return *instances[handle];
}

bool vc_ok(int vc)
{
    if (vc >= 0 && vc < partner::vcs)
        return true;
    std::fprintf(stderr, "link partner: bad VC %d\n", vc);
    std::abort();
}

bool lane_ok(int lane)
{
    if (lane >= 0 && lane < partner::lanes)
        return true;
    std::fprintf(stderr, "link partner: bad lane %d\n", lane);
    std::abort();
}

}

extern "C" {

int partner_create(int port, const char *name, int seed)
{
    instances.emplace_back(new partner::Partner(port, name, (uint32_t)seed));
    return (int)instances.size() - 1;
}

long long partner_tx_word(int handle, double now)
{
    return (long long)at(handle).transmit_word(now);
}

void partner_rx_bit(int handle, int lane, int bit, double now)
{
    lane_ok(lane);
    at(handle).receive_bit(lane, bit, now);
}

void partner_source(int handle, int vc, int enable, double rate, int frame_words, double start, long long total)
{
    vc_ok(vc);
    at(handle).set_source(vc, enable != 0, rate, frame_words, start, (uint64_t)total);
}

void partner_source_stream(int handle, int vc, int stream, int first_index)
{
    vc_ok(vc);
    at(handle).set_source_stream(vc, stream, (uint32_t)first_index);
}

void partner_add_words(int handle, int vc, long long words)
{
    vc_ok(vc);
    at(handle).add_words(vc, (uint64_t)words);
}

void partner_drain(int handle, int vc, int automatic, double rate)
{
    vc_ok(vc);
    at(handle).set_drain(vc, automatic != 0, rate);
}

void partner_check(int handle, int vc, int enable, int stream, int first_index)
{
    vc_ok(vc);
    at(handle).set_check(vc, enable != 0, stream, (uint32_t)first_index);
}

void partner_check_skip(int handle, int vc, int first_index, int count)
{
    vc_ok(vc);
    at(handle).add_check_skip(vc, (uint32_t)first_index, (uint32_t)count);
}

void partner_error_rate(int handle, int lane, double rate)
{
    lane_ok(lane);
    at(handle).set_error_rate(lane, rate);
}

void partner_error_word(int handle, int lane, long long word_number)
{
    lane_ok(lane);
    at(handle).add_error_word(lane, (uint64_t)word_number);
}

void partner_extra_align(int handle, double probability)
{
    at(handle).set_extra_align(probability);
}

void partner_init_interval(int handle, int words)
{
    at(handle).set_init_interval(words);
}

void partner_receive_latency(int handle, double latency)
{
    at(handle).set_receive_latency(latency);
}

int partner_fault(int handle, const char *name)
{
    bool ok;
    partner::Fault fault = partner::fault_from_name(name, ok);
    if (!ok)
        return -1;
    at(handle).set_fault(fault);
    return 0;
}

void partner_reset(int handle, int cold, double now, double duration)
{
    at(handle).reset(cold != 0, now, duration);
}

void partner_reset_hold_init(int handle, int cold, double now, double duration, int first_init)
{
    at(handle).reset(cold != 0, now, duration, first_init);
}

void partner_cold_restart(int handle, double now, double duration)
{
    at(handle).cold_restart(now, duration);
}

int partner_pop(int handle, int vc, int *word)
{
    vc_ok(vc);
    uint32_t value;
    if (!at(handle).pop(vc, value))
        return 0;
    *word = (int)value;
    return 1;
}

long long partner_count(int handle, const char *name)
{
    return at(handle).counter(name);
}

long long partner_vc_count(int handle, int vc, const char *name)
{
    return at(handle).vc_counter(vc, name);
}

int partner_error_count(int handle)
{
    return at(handle).error_count();
}

const char *partner_error_text(int handle, int index)
{
    return at(handle).error_text(index).c_str();
}

double partner_frame_time(int handle, int seq, const char *what)
{
    const partner::FrameHistory &history = at(handle).frame_history(seq);
    std::string name = what;
    if (name == "end")
        return history.end_time;
    if (name == "released")
        return history.release_time;
    std::fprintf(stderr, "link partner: no frame event named %s\n", what);
    std::abort();
}

int partner_frame_release(int handle, int seq)
{
    return (int)at(handle).frame_history(seq).release;
}

int partner_far_expected(int handle)
{
    return at(handle).far_end_expected();
}

int partner_link_up(int handle)
{
    return at(handle).link_up() ? 1 : 0;
}

int partner_link_state(int handle)
{
    return (int)at(handle).link_state();
}

void partner_send_init(int handle, int flags)
{
    at(handle).send_init(flags & 7);
}

void partner_send_init_expected(int handle, int flags, int expected)
{
    at(handle).send_init(flags & 7, expected & 255);
}

void partner_send_ack(int handle, int nack, int expected)
{
    at(handle).send_ack(nack != 0, expected);
}

void partner_reset_on_init(int handle, int flags, int count, int cold, double duration, int first_init)
{
    at(handle).reset_on_init(flags, count, cold != 0, duration, first_init);
}

int partner_sequence(int handle, const char *name)
{
    return at(handle).sequence(name);
}

void partner_hold_acks(int handle, int hold)
{
    at(handle).hold_acks(hold != 0);
}

int partner_sources_done(int handle)
{
    return at(handle).sources_done() ? 1 : 0;
}

void partner_report(int handle)
{
    at(handle).report();
}

void partner_quiet(int handle, int quiet)
{
    at(handle).set_quiet(quiet != 0);
}

}

extern "C" void partner_exit(int status)
{
    std::fflush(stdout);
    std::exit(status);
}
