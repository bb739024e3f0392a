// -----------------------------------------------------------------------------
// s2tlb_clock_harness.cpp  Verilator harness with clocks driven from C++
// -----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vs2tlb.h"
#include "verilated.h"

namespace {

// Clocks in ps
// ring_clk starts off the clk grid, because the two clocks are asynchronous.
constexpr double CLK_PS        = 888.8;
constexpr double RING_HALF_PS  = 2500.0;
constexpr double RING_FIRST_PS = 1730.0;

// Counts and bounds in clk edges
constexpr int RESET_CYCLES   = 24;
constexpr int LINK_LIMIT     = 16;
constexpr int CREDITS        = 4;
constexpr int ACCEPT_LIMIT   = 16;
constexpr int MISS_LIMIT     = 40;
constexpr int WALK_CYCLES    = 6;
constexpr int VERDICT_LIMIT  = 40;
constexpr int HIT_LATENCY    = 7;
constexpr int SWEEP_LIMIT    = 262;
constexpr int QUIET_CYCLES   = 16;

// Strap, key and translation
constexpr uint32_t RING_NODE = 9;
constexpr uint32_t SID       = 0x1a3;
constexpr uint32_t VMID      = 0x42;
constexpr uint32_t IPA_PAGE  = 0x0abcde1;
constexpr uint32_t S1_PERM   = 0x5;
constexpr uint32_t S1_ATTR   = 0x6e;
constexpr uint32_t PA_PAGE   = 0x2345678;
constexpr uint32_t S2_PERM   = 0x3;
constexpr uint32_t S2_ATTR   = 0x35;

struct Failure {
    std::string reason;
};

struct Transfer {
    uint64_t cycle;
    uint64_t data;
};

uint64_t field(uint64_t word, int lsb, int width) {
    return (word >> lsb) & ((uint64_t{1} << width) - 1);
}

template <typename Words>
void put(Words& words, int lsb, int width, uint64_t value) {
    for (int bit = 0; bit < width; ++bit) {
        const int index = lsb + bit;
        const uint32_t mask = uint32_t{1} << (index % 32);
        if ((value >> bit) & 1)
            words[index / 32] |= mask;
        else
            words[index / 32] &= ~mask;
    }
}

uint32_t combine_attr(uint32_t stage_one, uint32_t stage_two) {
    const uint32_t memory_type = std::min(stage_one & 0x7, stage_two & 0x7);
    const uint32_t either      = (stage_one | stage_two) & 0x98;
    const uint32_t both        = (stage_one & stage_two) & 0x60;
    return memory_type | either | both;
}

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

class Harness {
  public:
    Harness(int argc, char** argv);
    ~Harness() { top->final(); }

    void reset();
    void lookup_miss(uint32_t tag);
    void lookup_hit(uint32_t tag);
    void invalidate_all();
    void finish();

  private:
    void settle();
    void advance(double time_ps);
    void tick();
    template <typename Done>
    void wait_for(int limit, const std::string& what, Done done);
    void request(uint32_t tag);
    void answer_miss();
    void expect_verdict(uint32_t tag, int limit);
    void expect_quiet();

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vs2tlb> top;
    uint64_t cycle = 0;
    double ring_next_ps = RING_FIRST_PS;
    int errors_seen = 0;
    uint64_t first_error_cycle = 0;

    bool link_up = false;
    int requests = 0;
    int commands = 0;
    int dones = 0;
    std::vector<Transfer> verdicts;
    std::vector<Transfer> misses;
};

// Verilator ends the process at the first $error by default, before the
// harness can print its verdict. The harness keeps the process and reads the
// error count from the context after every eval instead.
Harness::Harness(int argc, char** argv)
    : context(new VerilatedContext) {
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    top.reset(new Vs2tlb(context.get(), "top"));
    if (context->timeprecision() != -12)
        throw Failure{"the build must use a time precision of 1 ps"};

    top->clk           = 0;
    top->ring_clk      = 0;
    top->rst_n         = 0;
    top->ring_rst_n    = 0;
    top->req_valid     = 0;
    top->vrd_ready     = 1;
    top->mis_credit    = 0;
    top->fil_valid     = 0;
    top->fil_data      = 0;
    top->inv_valid     = 0;
    top->ring_node     = RING_NODE;
    top->ring_in_valid = 0;
    top->ring_in_data  = 0;
    top->scan_mode     = 0;
    top->scan_en       = 0;
    top->scan_in       = 0;
    settle();
}

// -----------------------------------------------------------------------------
// Clocks and edges
// -----------------------------------------------------------------------------
void Harness::settle() {
    top->eval();
    const int errors = context->errorCount();
    if (errors > errors_seen && errors_seen == 0) {
        first_error_cycle = cycle;
        std::printf("cycle %llu: first assertion failure\n", static_cast<unsigned long long>(cycle));
    }
    errors_seen = errors;
    if (context->gotFinish()) {
        if (errors_seen > 0)
            throw Failure{"assertion failed at cycle " + std::to_string(first_error_cycle)};
        throw Failure{"simulation finished at cycle " + std::to_string(cycle)};
    }
}

void Harness::advance(double time_ps) {
    while (ring_next_ps <= time_ps) {
        context->time(std::llround(ring_next_ps));
        top->ring_clk = !top->ring_clk;
        settle();
        ring_next_ps += RING_HALF_PS;
    }
    context->time(std::llround(time_ps));
}

// Inputs written since the last edge are settled in an eval of their own
// before clk rises. An eval that moves an input and clk together lets the
// flip-flops take the new input at that edge.
void Harness::tick() {
    advance(cycle * CLK_PS + CLK_PS / 8);
    settle();

    advance(cycle * CLK_PS + CLK_PS / 2);
    top->clk = 0;
    settle();

    const bool request_taken = top->req_valid && top->req_ready;
    const bool verdict_taken = top->vrd_valid && top->vrd_ready;
    const bool miss_sent     = top->mis_valid;
    const bool command_taken = top->inv_valid && top->inv_ready;
    const bool done          = top->inv_done;
    const uint64_t verdict   = top->vrd_data;
    const uint64_t miss      = top->mis_data;
    link_up = top->mis_link_up;

    advance((cycle + 1) * CLK_PS);
    top->clk = 1;
    ++cycle;
    settle();

    requests += request_taken;
    commands += command_taken;
    dones += done;
    if (verdict_taken)
        verdicts.push_back({cycle, verdict});
    if (miss_sent)
        misses.push_back({cycle, miss});
}

template <typename Done>
void Harness::wait_for(int limit, const std::string& what, Done done) {
    for (int count = 0; count < limit; ++count) {
        tick();
        if (done())
            return;
    }
    throw Failure{"no " + what + " within " + std::to_string(limit) + " cycles, cycle " +
                  std::to_string(cycle)};
}

// -----------------------------------------------------------------------------
// Steps
// -----------------------------------------------------------------------------
void Harness::reset() {
    for (int count = 0; count < RESET_CYCLES; ++count)
        tick();
    top->rst_n      = 1;
    top->ring_rst_n = 1;

    wait_for(LINK_LIMIT, "mis_link_up", [&] { return link_up; });
    std::printf("cycle %llu: link up\n", static_cast<unsigned long long>(cycle));

    top->mis_credit = 1;
    for (int count = 0; count < CREDITS; ++count) {
        tick();
        if (!link_up)
            throw Failure{"mis_link_up fell at cycle " + std::to_string(cycle)};
    }
    top->mis_credit = 0;
}

void Harness::request(uint32_t tag) {
    put(top->req_data, 0, 11, SID);
    put(top->req_data, 11, 8, VMID);
    put(top->req_data, 19, 30, IPA_PAGE);
    put(top->req_data, 49, 3, S1_PERM);
    put(top->req_data, 52, 8, S1_ATTR);
    put(top->req_data, 60, 10, tag);
    put(top->req_data, 70, 2, 0);
    top->req_valid = 1;

    const int before = requests;
    wait_for(ACCEPT_LIMIT, "acceptance of tag " + hex(tag), [&] { return requests > before; });
    top->req_valid = 0;
    std::printf("cycle %llu: request tag %s accepted\n", static_cast<unsigned long long>(cycle),
                hex(tag).c_str());
}

void Harness::answer_miss() {
    const size_t index = misses.size();
    wait_for(MISS_LIMIT, "miss", [&] { return misses.size() > index; });
    const uint64_t miss = misses[index].data;
    if (field(miss, 3, 11) != SID || field(miss, 14, 8) != VMID || field(miss, 22, 30) != IPA_PAGE)
        throw Failure{"miss at cycle " + std::to_string(cycle) + " carries " + hex(miss) +
                      ", not the key"};
    const uint64_t id = field(miss, 0, 3);
    std::printf("cycle %llu: miss id %llu\n", static_cast<unsigned long long>(cycle),
                static_cast<unsigned long long>(id));

    for (int count = 0; count < WALK_CYCLES; ++count)
        tick();

    top->fil_data = id | uint64_t{PA_PAGE} << 7 | uint64_t{S2_PERM} << 37 |
                    uint64_t{S2_ATTR} << 40 | uint64_t{VMID} << 48 | uint64_t{VMID} << 56;
    top->fil_valid = 1;
    tick();
    top->fil_valid = 0;
    std::printf("cycle %llu: fill id %llu\n", static_cast<unsigned long long>(cycle),
                static_cast<unsigned long long>(id));
}

void Harness::expect_verdict(uint32_t tag, int limit) {
    const size_t index = verdicts.size();
    wait_for(limit, "verdict for tag " + hex(tag), [&] { return verdicts.size() > index; });
    const uint64_t verdict = verdicts[index].data;
    const uint64_t expected = PA_PAGE | uint64_t{S1_PERM & S2_PERM} << 30 |
                              uint64_t{combine_attr(S1_ATTR, S2_ATTR)} << 33 | uint64_t{tag} << 46;
    if (verdict != expected)
        throw Failure{"verdict at cycle " + std::to_string(cycle) + " is " + hex(verdict) +
                      ", expected " + hex(expected)};
    std::printf("cycle %llu: verdict tag %s page %s\n", static_cast<unsigned long long>(cycle),
                hex(tag).c_str(), hex(field(verdict, 0, 30)).c_str());
}

void Harness::expect_quiet() {
    const size_t verdict_count = verdicts.size();
    const size_t miss_count    = misses.size();
    for (int count = 0; count < QUIET_CYCLES; ++count)
        tick();
    if (verdicts.size() != verdict_count)
        throw Failure{"extra verdict at cycle " + std::to_string(verdicts.back().cycle)};
    if (misses.size() != miss_count)
        throw Failure{"extra miss at cycle " + std::to_string(misses.back().cycle)};
}

void Harness::lookup_miss(uint32_t tag) {
    request(tag);
    answer_miss();
    expect_verdict(tag, VERDICT_LIMIT);
    expect_quiet();
}

// The hit latency counts to the edge that loads the verdict, and the verdict
// is taken at the edge after it.
void Harness::lookup_hit(uint32_t tag) {
    request(tag);
    expect_verdict(tag, HIT_LATENCY + 1);
    expect_quiet();
}

void Harness::invalidate_all() {
    for (int word = 0; word < 3; ++word)
        top->inv_data[word] = 0;
    top->inv_valid = 1;
    wait_for(ACCEPT_LIMIT, "command acceptance", [&] { return commands > 0; });
    top->inv_valid = 0;
    std::printf("cycle %llu: command op 0 accepted\n", static_cast<unsigned long long>(cycle));

    wait_for(SWEEP_LIMIT, "inv_done", [&] { return dones > 0; });
    std::printf("cycle %llu: inv_done\n", static_cast<unsigned long long>(cycle));
}

void Harness::finish() {
    if (dones != 1)
        throw Failure{std::to_string(dones) + " inv_done pulses for one command"};
    if (errors_seen > 0)
        throw Failure{std::to_string(errors_seen) + " assertion failures, the first at cycle " +
                      std::to_string(first_error_cycle)};
}

}  // namespace

int main(int argc, char** argv) {
    try {
        Harness harness(argc, argv);
        harness.reset();
        harness.lookup_miss(0x101);
        harness.lookup_hit(0x102);
        harness.invalidate_all();
        harness.lookup_miss(0x103);
        harness.finish();
    } catch (const Failure& failure) {
        std::printf("HARNESS FAIL: %s\n", failure.reason.c_str());
        return 1;
    }
    std::printf("HARNESS PASS\n");
    return 0;
}
