#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>

#include "partner.h"

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string &what)
{
    if (condition) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL %s\n", what.c_str());
    }
}

// bit-level wire with a skew per lane
struct Wire {
    std::deque<int> bits[partner::lanes];
    bool stopped = false;

    explicit Wire(const int skew[partner::lanes])
    {
        for (int lane = 0; lane < partner::lanes; lane++)
            bits[lane].assign(skew[lane], 0);
    }

    void carry(uint64_t packed, partner::Partner &receiver, double time)
    {
        for (int lane = 0; lane < partner::lanes; lane++)
            for (int bit = 9; bit >= 0; bit--)
                bits[lane].push_back((packed >> (10 * lane + bit)) & 1);
        for (int step = 0; step < 10; step++)
            for (int lane = 0; lane < partner::lanes; lane++) {
                int value = bits[lane].front();
                bits[lane].pop_front();
                if (!stopped)
                    receiver.receive_bit(lane, value, time + 2.0 * step);
            }
    }
};

struct Run {
    partner::Partner a{0, "A", 1};
    partner::Partner b{1, "B", 2};
    int skew_a[4] = {0, 3, 27, 58};
    int skew_b[4] = {5, 0, 11, 1};
    Wire a_to_b{skew_a};
    Wire b_to_a{skew_b};
    double time = 0;

    void configure(uint64_t words)
    {
        const int lengths[8] = {1, 2, 17, 64, 255, 256, 100, 37};
        for (int vc = 0; vc < 8; vc++) {
            a.set_source(vc, true, vc == 2 ? 5.0 : 0.0, lengths[vc], 1000.0, words);
            b.set_source(vc, true, 0.0, lengths[7 - vc], 1500.0, words);
            a.set_check(vc, true, 8 + vc, 0);
            b.set_check(vc, true, vc, 0);
        }
        b.set_drain(3, false, 0.0);
        a.set_quiet(true);
        b.set_quiet(true);
    }

    void step()
    {
        if (time == 200000.0)
            b.set_drain(3, true, 0.0);
        a_to_b.carry(a.transmit_word(time), b, time);
        b_to_a.carry(b.transmit_word(time), a, time);
        time += partner::word_period;
    }

    bool delivered(uint64_t words) const
    {
        for (int vc = 0; vc < 8; vc++)
            if (a.vc_counter(vc, "words_delivered") < (int64_t)words ||
                b.vc_counter(vc, "words_delivered") < (int64_t)words)
                return false;
        return true;
    }

    bool run_until_delivered(uint64_t words, double limit)
    {
        while (time < limit) {
            step();
            if (delivered(words) && a.sources_done() && b.sources_done())
                return true;
        }
        return false;
    }
};

void expect_exact(Run &run, uint64_t words, const std::string &label)
{
    for (int vc = 0; vc < 8; vc++) {
        check(run.a.vc_counter(vc, "words_delivered") == (int64_t)words, label + ": A VC " + std::to_string(vc) + " count");
        check(run.b.vc_counter(vc, "words_delivered") == (int64_t)words, label + ": B VC " + std::to_string(vc) + " count");
    }
    check(run.a.counter("mismatches") == 0 && run.b.counter("mismatches") == 0, label + ": no mismatch");
}

void test_stream_function()
{
    check(stream_word(0, 0) == 0x7B1DCDAF, "stream 0 word 0");
    check(stream_word(0, 1) == 0x89025CC1, "stream 0 word 1");
    check(stream_word(1, 0) == 0xA3820138, "stream 1 word 0");
    check(stream_word(15, 255) == 0x82B8557A, "stream 15 word 255");
    check(stream_word(9, 1000) == 0xDADE97FA, "stream 9 word 1000");
}

void test_clean(const char *fault)
{
    Run run;
    const uint64_t words = 1500;
    run.configure(words);
    if (fault) {
        bool ok;
        run.a.set_fault(partner::fault_from_name(fault, ok));
        run.b.set_fault(partner::fault_from_name(fault, ok));
    }
    bool done = run.run_until_delivered(words, 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    std::string label = std::string("clean") + (fault ? std::string(" with fault ") + fault : "");
    check(done, label + ": all words delivered");
    expect_exact(run, words, label);
    check(run.a.counter("protocol_errors") == 0 && run.b.counter("protocol_errors") == 0, label + ": no protocol error");
    check(run.a.counter("frames_resent") == 0 && run.b.counter("frames_resent") == 0, label + ": no resend");
    check(run.a.counter("credit_waits") > 0, label + ": credit waits seen");
    if (!fault || failed) {
        run.a.report();
        run.b.report();
    }
}

void test_errors()
{
    Run run;
    const uint64_t words = 3000;
    run.configure(words);
    for (int lane = 0; lane < 4; lane++) {
        run.a.set_error_rate(lane, 3e-6);
        run.b.set_error_rate(lane, 3e-6);
    }
    run.a.add_error_word(2, 20000);
    run.b.add_error_word(0, 15000);

    bool done = false;
    while (run.time < 3e6 && !done) {
        run.step();
        if (run.time == 150000.0)
            run.a_to_b.stopped = true;
        if (run.time == 153000.0)
            run.a_to_b.stopped = false;
        if (run.time == 250000.0)
            run.b.reset(false, run.time, 500.0);
        done = run.delivered(words) && run.a.sources_done() && run.b.sources_done();
    }
    for (int i = 0; i < 500; i++)
        run.step();
    check(done, "errors: all words delivered");
    expect_exact(run, words, "errors");
    check(run.a.counter("frames_resent") + run.b.counter("frames_resent") > 0, "errors: resends seen");
    check(run.b.counter("clock_losses") >= 1, "errors: clock loss seen");
    check(run.b.counter("warm_resets") == 1, "errors: warm reset done");
    for (int i = 0; i < run.a.error_count(); i++)
        std::printf("A: %s\n", run.a.error_text(i).c_str());
    for (int i = 0; i < run.b.error_count(); i++)
        std::printf("B: %s\n", run.b.error_text(i).c_str());
    run.a.report();
    run.b.report();
}

void set_fault(partner::Partner &core, const char *fault)
{
    bool ok;
    if (fault)
        core.set_fault(partner::fault_from_name(fault, ok));
}

void add_words(Run &run, uint64_t words)
{
    for (int vc = 0; vc < 8; vc++) {
        run.a.add_words(vc, words);
        run.b.add_words(vc, words);
    }
}

// run until both ends have been up for 100 word periods, at most until the limit
bool run_until_up(Run &run, double limit)
{
    int up_words = 0;
    while (run.time < limit && up_words < 100) {
        run.step();
        up_words = run.a.link_up() && run.b.link_up() ? up_words + 1 : 0;
    }
    return up_words >= 100;
}

void check_first_grants(partner::Partner &core, const std::string &label)
{
    bool all = true;
    for (int vc = 0; vc < 8; vc++)
        all = all && core.vc_counter(vc, "first_grant") == 16;
    check(all, label + ": " + core.name + " took GRANT 16 first on every VC after the cold start");
}

enum class Carrier { ack, nack, init };

// An expected number outside A's window while both ends are idle, in an ACK or NACK while up, or in the INIT that
// would take A up again after a warm reset of B. A goes down with COLD and both ends make a cold start, so the
// next words arrive in order.
void test_window(Carrier carrier, const char *fault)
{
    Run run;
    const uint64_t words = 600;
    run.configure(words);
    set_fault(run.a, fault);
    const char *names[] = {"ACK", "NACK", "INIT"};
    std::string label = std::string("window ") + names[(int)carrier];
    if (fault)
        label += std::string(" with fault ") + fault;
    bool done = run.run_until_delivered(words, 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    check(done, label + ": first words delivered");

    int value = (run.a.sequence("next_seq") + 64) & 255;
    if (carrier == Carrier::init) {
        // ahead of B's own INIT with SEEN, which A's INIT has still to ask for
        run.b.reset(false, run.time, 200.0);
        for (int i = 0; i < 1000 && run.a.link_state() != partner::LinkState::seen; i++)
            run.step();
        run.b.send_init(1, value);
    } else {
        run.b.send_ack(carrier == Carrier::nack, value);
    }
    for (int i = 0; i < 50; i++)
        run.step();
    check(run.a.counter("window_restarts") == 1 && run.a.counter("link_downs") == 1,
          label + ": A went down on the value outside its window");
    bool up = run_until_up(run, run.time + 100000.0);
    check(up, label + ": both ends up again");
    check(run.a.counter("cold_starts") == 2 && run.b.counter("cold_starts") == 2, label + ": both ends started cold");
    add_words(run, words);
    done = run.run_until_delivered(2 * words, run.time + 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    check(done, label + ": second words delivered");
    expect_exact(run, 2 * words, label);
    check_first_grants(run.a, label);
    check(run.b.counter("window_restarts") == 0 && run.a.counter("frames_lost") == 0 &&
          run.b.counter("frames_lost") == 0, label + ": no other restart, no frame lost");
    if (!fault || failed) {
        run.a.report();
        run.b.report();
    }
}

// A warm initialization of B cut short by its cold reset, which falls between B's second INIT with SEEN and A's
// answer to it. A went up warm, so the COLD of B's next INIT with SEEN takes A to seen and both ends start cold.
void test_warm_then_reset(const char *fault)
{
    Run run;
    const uint64_t words = 600;
    run.configure(words);
    set_fault(run.a, fault);
    std::string label = "warm then reset";
    if (fault)
        label += std::string(" with fault ") + fault;
    bool done = run.run_until_delivered(words, 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    check(done, label + ": first words delivered");

    run.b.reset_on_init(1, 2, true, 20.0, 100);
    run.b.reset(false, run.time, 200.0);
    for (int i = 0; i < 200 && run.b.counter("cold_resets") == 0; i++)
        run.step();
    check(run.b.counter("cold_resets") == 1 && run.a.link_up() && run.a.sequence("entered_warm") == 1,
          label + ": B reset cold after its second INIT with SEEN, with A up warm");
    // B's lanes then see the answer while down, before its first INIT after the reset
    bool up = run_until_up(run, run.time + 100000.0);
    check(up, label + ": both ends up again");
    check(run.a.counter("seen_cold_kept") == 1 && run.a.counter("cold_starts") == 2 &&
          run.b.counter("cold_starts") == 2, label + ": A left up on B's COLD and both ends started cold");
    // B's own VC buffers were emptied by its cold reset, so only new words are compared there
    for (int vc = 0; vc < 8; vc++) {
        run.b.set_check(vc, true, vc, (uint32_t)words);
        run.a.add_words(vc, words);
    }
    done = run.run_until_delivered(0, run.time + 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    bool exact = true;
    for (int vc = 0; vc < 8; vc++)
        exact = exact && run.b.vc_counter(vc, "words_delivered") == (int64_t)(2 * words);
    check(done && exact && run.b.counter("mismatches") == 0, label + ": second words delivered to B in order");
    check(run.b.counter("window_restarts") == 0 && run.b.counter("acks_out_of_window") == 0 &&
          run.a.counter("window_restarts") == 0, label + ": no value outside either window");
    check_first_grants(run.b, label);
    if (!fault || failed) {
        run.a.report();
        run.b.report();
    }
}

// A enters up cold after a cold reset of B, and B has been up since: its FCTs and a frame have reached A. B then
// resets cold again while A's answer to B's second INIT with SEEN is on its way, takes the answer while down and
// sends INIT with SEEN and COLD, which A must keep. B's receive latency of 1 us lets B go up first, on A's second
// INIT, so that A's FCTs of its entry reach B up and B has credit before the answer arrives.
void test_reset_after_cold_entry(const char *fault)
{
    Run run;
    const uint64_t words = 600;
    const uint64_t later_words = 50;
    run.configure(words);
    set_fault(run.a, fault);
    std::string label = "reset after cold entry";
    if (fault)
        label += std::string(" with fault ") + fault;
    bool done = run.run_until_delivered(words, 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    check(done, label + ": first words delivered");

    // B's first cold reset, with words on VC 7 only, in frames of one word
    run.b.set_receive_latency(1000.0);
    run.a.set_init_interval(24);
    run.b.add_words(7, later_words);
    double start = run.time;
    run.b.reset(true, run.time, 200.0);
    int64_t answers_before = run.a.counter("init_answers");
    int64_t ignored_before = run.b.counter("inits_ignored");
    while (run.time < start + 100000.0 && !(run.b.link_up() && run.b.frame_history(0).end_time > start))
        run.step();
    check(run.b.link_up() && run.a.link_up() && run.b.frame_history(0).end_time > start,
          label + ": B up and its first frame sent");
    check(run.a.sequence("entered_warm") == 0 && run.a.sequence("far_up_since") == 1 &&
          run.a.counter("cold_starts") == 2, label + ": A entered up cold and B has been up since");
    check(run.a.counter("init_answers") > answers_before && run.b.counter("inits_ignored") == ignored_before,
          label + ": A's answer to B's INIT with SEEN has not reached B yet");

    // B's second cold reset, with no INIT of its own for 100 word periods
    run.b.reset(true, run.time, 20.0, 100);
    bool up = run_until_up(run, run.time + 100000.0);
    check(up, label + ": both ends up again");
    check(run.a.counter("seen_cold_kept") == 1 && run.a.counter("cold_starts") == 3 &&
          run.b.counter("cold_starts") == 3, label + ": A left up on B's COLD and both ends started cold");
    done = false;
    while (run.time < start + 2e6 && !done) {
        run.step();
        done = run.b.sources_done() && run.a.vc_counter(7, "words_delivered") == (int64_t)(words + later_words);
    }
    for (int i = 0; i < 500; i++)
        run.step();
    check(done && run.a.counter("mismatches") == 0 && run.a.counter("frames_repeated") == 0,
          label + ": every word of B's VC 7 delivered to A once and in order");
    check(run.a.counter("window_restarts") == 0 && run.b.counter("window_restarts") == 0 &&
          run.b.counter("acks_out_of_window") == 0, label + ": no value outside either window");
    check_first_grants(run.b, label);
    if (!fault || failed) {
        run.a.report();
        run.b.report();
    }
}

// B resets cold while both ends are up and idle, and both ends send INIT only every 120 word periods. A keeps the
// COLD of B's INIT without SEEN and sends it in its own INITs, and goes up on B's INIT with SEEN. B reports COLD, so
// an INIT with SEEN and COLD clear from A must leave it seen. A's answer to B's next INIT carries COLD, because A
// entered cold and B has sent only INITs since, and B goes up on it.
void test_cold_entry(const char *fault)
{
    Run run;
    const uint64_t words = 600;
    run.configure(words);
    set_fault(run.a, fault);
    std::string label = "cold entry";
    if (fault)
        label += std::string(" with fault ") + fault;
    bool done = run.run_until_delivered(words, 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    check(done, label + ": first words delivered");

    run.a.set_init_interval(120);
    run.b.set_init_interval(120);
    int64_t a_sent = run.a.counter("inits_sent");
    int64_t a_answers = run.a.counter("init_answers");
    int64_t a_sent_cold = run.a.counter("inits_sent_cold");
    int64_t a_answers_cold = run.a.counter("init_answers_cold");
    int64_t b_ups = run.b.counter("link_ups");
    run.b.reset(true, run.time, 200.0);
    for (int i = 0; i < 2000 && run.b.link_state() != partner::LinkState::seen; i++)
        run.step();
    check(run.b.link_state() == partner::LinkState::seen && run.a.link_state() != partner::LinkState::up,
          label + ": B seen and A left up after B's cold reset");

    // INIT with SEEN and COLD clear
    run.a.send_init(1);
    for (int i = 0; i < 20; i++)
        run.step();
    check(run.b.link_state() == partner::LinkState::seen && run.b.counter("seen_inits_without_cold") == 1,
          label + ": B, which reports COLD, stays seen on an INIT with SEEN and COLD clear");
    check(run.a.link_up() && run.a.counter("init_answers") == a_answers,
          label + ": A up on B's INIT with SEEN, before any answer");

    for (int i = 0; i < 400 && !run.b.link_up(); i++)
        run.step();
    int64_t a_own = run.a.counter("inits_sent") - a_sent - (run.a.counter("init_answers") - a_answers) - 1;
    check(a_own > 0 && run.a.counter("inits_sent_cold") - a_sent_cold == a_own,
          label + ": every INIT of A while not up carries B's COLD (" +
          std::to_string(run.a.counter("inits_sent_cold") - a_sent_cold) + " of " + std::to_string(a_own) + ")");
    check(run.a.counter("init_answers") - a_answers == 1 && run.a.counter("init_answers_cold") - a_answers_cold == 1,
          label + ": A answered B's next INIT with SEEN, UP and COLD");
    check(run.b.link_up() && run.b.counter("link_ups") == b_ups + 1 && run.b.counter("seen_inits_without_cold") == 1,
          label + ": B went up on that answer");

    bool up = run_until_up(run, run.time + 100000.0);
    check(up && run.a.counter("cold_starts") == 2 && run.b.counter("cold_starts") == 2,
          label + ": both ends up with a cold start");
    // B's own VC buffers were emptied by its cold reset, so only new words are compared there
    for (int vc = 0; vc < 8; vc++) {
        run.b.set_check(vc, true, vc, (uint32_t)words);
        run.a.add_words(vc, words);
        run.b.add_words(vc, words);
    }
    done = run.run_until_delivered(0, run.time + 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    bool exact = true;
    for (int vc = 0; vc < 8; vc++)
        exact = exact && run.b.vc_counter(vc, "words_delivered") == (int64_t)(2 * words) &&
                run.a.vc_counter(vc, "words_delivered") == (int64_t)(2 * words);
    check(done && exact && run.a.counter("mismatches") == 0 && run.b.counter("mismatches") == 0,
          label + ": second words delivered both ways in order");
    check(run.a.counter("window_restarts") == 0 && run.b.counter("window_restarts") == 0 &&
          run.a.counter("frames_lost") == 0 && run.b.counter("frames_lost") == 0,
          label + ": no value outside either window, no frame lost");
    check_first_grants(run.a, label);
    check_first_grants(run.b, label);
    if (!fault || failed) {
        run.a.report();
        run.b.report();
    }
}

// Both ends up and B has sent FCTs and frames since A's entry. A answers an INIT with SEEN and UP clear without
// COLD, and an answer with SEEN, UP and COLD leaves A up with nothing to answer.
void test_answer_while_up(const char *fault)
{
    Run run;
    const uint64_t words = 600;
    run.configure(words);
    set_fault(run.a, fault);
    std::string label = "answer while up";
    if (fault)
        label += std::string(" with fault ") + fault;
    bool done = run.run_until_delivered(words, 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    check(done && run.a.sequence("far_up_since") == 1, label + ": first words delivered, B up since A's entry");

    int64_t answers = run.a.counter("init_answers");
    int64_t answers_cold = run.a.counter("init_answers_cold");
    int64_t ignored = run.a.counter("inits_ignored");
    int64_t downs = run.a.counter("link_downs") + run.b.counter("link_downs");
    int64_t kept = run.a.counter("seen_cold_kept");
    run.b.send_init(1);
    for (int i = 0; i < 100; i++)
        run.step();
    check(run.a.counter("init_answers") - answers == 1 && run.a.counter("init_answers_cold") == answers_cold,
          label + ": A answered an INIT with SEEN and UP clear, without COLD");
    run.b.send_init(7);
    for (int i = 0; i < 100; i++)
        run.step();
    check(run.a.link_up() && run.b.link_up() && run.a.counter("link_downs") + run.b.counter("link_downs") == downs &&
          run.a.counter("seen_cold_kept") == kept, label + ": an answer with COLD leaves A up");
    check(run.a.counter("inits_ignored") - ignored == 1 && run.a.counter("init_answers") - answers == 1,
          label + ": A ignored the answer");

    add_words(run, words);
    done = run.run_until_delivered(2 * words, run.time + 2e6);
    for (int i = 0; i < 500; i++)
        run.step();
    check(done, label + ": second words delivered");
    expect_exact(run, 2 * words, label);
    check(run.a.counter("cold_starts") == 1 && run.b.counter("cold_starts") == 1,
          label + ": no cold start after the first");
    if (!fault || failed) {
        run.a.report();
        run.b.report();
    }
}

// words in a skipped range are counted and not compared, and the check goes on after it
void test_skip()
{
    Run run;
    const uint64_t words = 1500;
    run.configure(words);
    run.b.set_check(4, true, 15, 0);
    run.b.add_check_skip(4, 0, 1500);
    run.b.set_check(6, true, 15, 0);
    run.b.add_check_skip(6, 200, 1000);
    bool done = run.run_until_delivered(words, 2e6);
    check(done, "skip: all words delivered");
    check(run.b.vc_counter(4, "words_skipped") == 1500 && run.b.vc_counter(4, "mismatches") == 0,
          "skip: a whole skipped stream is not compared");
    check(run.b.vc_counter(6, "words_skipped") == 1000 && run.b.vc_counter(6, "mismatches") == 500,
          "skip: words outside the skipped range are compared");
}

}

int main(int argc, char **argv)
{
    const char *fault = argc > 1 ? argv[1] : nullptr;
    if (fault) {
        test_clean(fault);
        test_window(Carrier::ack, fault);
        test_window(Carrier::nack, fault);
        test_window(Carrier::init, fault);
        test_warm_then_reset(fault);
        test_reset_after_cold_entry(fault);
        test_cold_entry(fault);
        test_answer_while_up(fault);
    } else {
        test_stream_function();
        test_clean(nullptr);
        test_errors();
        test_skip();
        test_window(Carrier::ack, nullptr);
        test_window(Carrier::nack, nullptr);
        test_window(Carrier::init, nullptr);
        test_warm_then_reset(nullptr);
        test_reset_after_cold_entry(nullptr);
        test_cold_entry(nullptr);
        test_answer_while_up(nullptr);
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
