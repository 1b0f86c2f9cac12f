#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

#include "Vcore_top.h"
#include "flowref/model.hpp"
#include "verilated.h"

namespace {

using flowref::Frame;
using flowref::Settings;

constexpr uint32_t CORE_ID = 0x000;
constexpr uint32_t CORE_CONTROL = 0x004;
constexpr uint32_t CORE_STATUS = 0x008;
constexpr uint32_t WIDTH = 0x00C;
constexpr uint32_t HEIGHT = 0x010;
constexpr uint32_t THRESHOLD = 0x014;
constexpr uint32_t FAIL_FACTOR = 0x018;
constexpr uint32_t FRAME_COUNT = 0x01C;
constexpr uint32_t FRAME_CYCLES = 0x020;
constexpr uint32_t CYCLE_COUNTER = 0x024;
constexpr uint32_t STALL_CYCLES = 0x028;
constexpr uint32_t RANGE_BASE = 0x1000;
constexpr uint32_t CORE_ID_VALUE = 0x464C5752;

constexpr int FWD_IN = 0, BWD_IN = 1, GUIDE0_IN = 2, GUIDE1_IN = 3;
constexpr int FWD_OUT = 0, BWD_OUT = 1;
const char* const INPUT_NAMES[] = {"fwd_in", "bwd_in", "guide0_in", "guide1_in"};
const char* const OUTPUT_NAMES[] = {"fwd_out", "bwd_out"};

constexpr uint32_t DRAIN_BEYOND_MEDIAN = 22;
constexpr size_t INPUT_QUEUE = 4;
constexpr long ACCESS_LIMIT = 400;
constexpr long FRAME_LIMIT_FACTOR = 40;

struct Options {
    unsigned seed = 1;
    std::string view = "unknown";
    std::string results;
    std::vector<std::string> scenes;
    int scene_width = 64;
    int scene_height = 24;
    std::string plant;
};

struct Timeout : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct FrameSet {
    std::string name;
    Frame fwd, bwd, guide0, guide1;
    Frame expect_fwd, expect_bwd;
};

struct Job {
    std::string name;
    Settings settings;
    std::vector<FrameSet> frames;
    double input_stall = 0.0;
    double output_stall = 0.0;
    bool freeze = false;
    bool range_write_while_active = false;
    bool reset_mid_frame = false;

    bool streams_unstalled() const { return input_stall == 0.0 && output_stall == 0.0; }
};

uint32_t flow_word(int u, int v, uint32_t low_bits)
{
    return (static_cast<uint32_t>(u & 0x7FFF) << 17) | (static_cast<uint32_t>(v & 0x7FFF) << 2) | (low_bits & 3);
}

uint64_t fnv(uint64_t hash, uint64_t value)
{
    for (int byte = 0; byte < 8; byte++) {
        hash ^= (value >> (8 * byte)) & 0xFF;
        hash *= 0x100000001B3ull;
    }
    return hash;
}

std::string hex(uint64_t value, int digits = 8)
{
    char text[32];
    std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value));
    return text;
}

class Random {
public:
    explicit Random(unsigned seed) : engine(seed) {}
    uint32_t below(uint32_t limit) { return std::uniform_int_distribution<uint32_t>(0, limit - 1)(engine); }
    int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(engine); }
    bool chance(double p) { return p > 0.0 && std::uniform_real_distribution<double>(0.0, 1.0)(engine) < p; }
    uint32_t word() { return static_cast<uint32_t>(engine()); }
    std::mt19937 engine;
};

class Bench {
public:
    Bench(const Options& options, VerilatedContext* context)
        : options(options), context(context), top(new Vcore_top(context)), random(options.seed),
          stimulus(options.seed * 7919u + 17)
    {
        // rst_core_n starts high so that the first reset is a real falling edge
        top->rst_core_n = 1;
        top->clk_core = 0;
        top->eval();
    }

    ~Bench() { top->final(); }

    void run();
    void abort(const std::string& why) { fail("test ended early: " + why); }
    int finish();

private:
    struct Input {
        std::vector<uint32_t> words;
        size_t next = 0;
        bool valid = false;
        std::vector<uint64_t> taken;
    };

    struct Output {
        std::vector<uint32_t> words;
        std::vector<uint64_t> taken;
        bool pending = false;
        uint32_t pending_data = 0;
    };

    struct Access {
        uint32_t rdata = 0;
        bool error = false;
    };

    // checks
    void pass() { passed++; }
    void fail(const std::string& message)
    {
        failed++;
        if (reported++ < 400)
            std::printf("FAIL %s\n", message.c_str());
    }
    void expect(bool ok, const std::string& message) { ok ? pass() : fail(message); }

    // clocking
    void step();
    void wait_until(const std::function<bool()>& done, long limit, const std::string& what);
    void idle(int cycles);

    // register port
    Access access(bool write, uint32_t offset, uint32_t data);
    uint32_t read(uint32_t offset, const std::string& record_name = "");
    void write(uint32_t offset, uint32_t data);
    void expect_read(uint32_t offset, uint32_t value, const std::string& name);
    void expect_refused(bool write, uint32_t offset, uint32_t data, const std::string& name);

    // sequence
    void reset_core(int cycles, bool planted = false);
    void check_reset_values(const std::string& when);
    void program(const Settings& settings);
    void run_job(Job& job);
    void recover(const std::string& why);
    void throughput_checks(const Job& job);
    bool treated_unstalled(const Job& job) const
    {
        return job.streams_unstalled() || options.plant == "stalled-as-unstalled";
    }
    void frame_done(const Job& job, int index);
    void compare_frame(const Job& job, int index, int direction);

    // stimulus
    Frame random_guide(int width, int height);
    void random_flow(int width, int height, int mu, int mv, double outliers, Frame& fwd, Frame& bwd);
    FrameSet make_frames(const std::string& name, const Settings& settings, Frame fwd, Frame bwd, Frame guide0,
                         Frame guide1);
    Settings random_settings(int width, int height);
    std::vector<Job> plan();

    const Options& options;
    VerilatedContext* context;
    std::unique_ptr<Vcore_top> top;
    Random random;
    Random stimulus;

    long passed = 0, failed = 0, reported = 0;
    long handshake_violations = 0, frozen_changes = 0;
    uint64_t cycle = 0;
    uint64_t trace = 0xCBF29CE484222325ull;
    std::vector<std::string> results;

    // environment state
    bool in_reset = false;
    bool reset_ignored = false;
    bool feeding = false;
    bool freeze = false;
    int freeze_left = 0;
    long frozen_cycles = 0;
    double input_stall = 0.0, output_stall = 0.0;
    Input inputs[4];
    Output outputs[2];
    bool request_toggle = false;
    bool request_write = false;
    uint32_t request_offset = 0, request_wdata = 0;
    bool range_known = false;
    std::array<uint8_t, 1024> range_shadow{};
    long frames_since_reset = 0;
    long frame_serial = 0;
    long read_serial = 0;
    Job* active = nullptr;
};

void Bench::step()
{
    bool enable = true;
    if (freeze_left > 0) {
        freeze_left--;
        enable = false;
    } else if (freeze && random.chance(0.03)) {
        freeze_left = random.between(0, 60);
        enable = false;
    }

    for (int s = 0; s < 4; s++) {
        Input& in = inputs[s];
        if (!in.valid && feeding && in.next < in.words.size() && !random.chance(input_stall))
            in.valid = true;
    }
    bool out_ready[2];
    for (int d = 0; d < 2; d++)
        out_ready[d] = !random.chance(output_stall);

    auto data_of = [&](int s) { return inputs[s].valid ? inputs[s].words[inputs[s].next] : random.word(); };
    top->rst_core_n = in_reset && !reset_ignored ? 0 : 1;
    top->core_clock_enable = enable || options.plant == "freeze-ignored" ? 1 : 0;
    top->fwd_in_valid = inputs[FWD_IN].valid;
    top->fwd_in_data = data_of(FWD_IN);
    top->bwd_in_valid = inputs[BWD_IN].valid;
    top->bwd_in_data = data_of(BWD_IN);
    top->guide0_in_valid = inputs[GUIDE0_IN].valid;
    top->guide0_in_data = data_of(GUIDE0_IN);
    top->guide1_in_valid = inputs[GUIDE1_IN].valid;
    top->guide1_in_data = data_of(GUIDE1_IN);
    top->fwd_out_ready = out_ready[FWD_OUT];
    top->bwd_out_ready = out_ready[BWD_OUT];
    top->reg_req_toggle = request_toggle;
    top->reg_req_write = request_write;
    top->reg_req_addr = (request_offset >> 2) & 0x7FF;
    top->reg_req_wdata = request_wdata;
    top->clk_core = 0;
    context->timeInc(1);
    top->eval();

    bool in_ready[4] = {top->fwd_in_ready != 0, top->bwd_in_ready != 0, top->guide0_in_ready != 0,
                        top->guide1_in_ready != 0};
    bool out_valid[2] = {top->fwd_out_valid != 0, top->bwd_out_valid != 0};
    uint32_t out_data[2] = {top->fwd_out_data, top->bwd_out_data};
    bool ack_toggle = top->reg_ack_toggle != 0;
    bool frame_active = top->frame_active != 0;

    // handshakes closed while stopped or in reset
    if (!enable || in_reset) {
        bool quiet = true;
        for (int s = 0; s < 4; s++)
            quiet = quiet && !in_ready[s];
        quiet = quiet && !out_valid[0] && !out_valid[1];
        if (!quiet) {
            handshake_violations++;
            fail("cycle " + std::to_string(cycle) + ": a ready or valid is high while " +
                 (in_reset ? "in reset" : "core_clock_enable is low"));
        }
    }
    if (in_reset && (ack_toggle || frame_active))
        fail("cycle " + std::to_string(cycle) + ": reg_ack_toggle or frame_active high in reset");

    // output stream rule
    if (enable && !in_reset)
        for (int d = 0; d < 2; d++) {
            if (outputs[d].pending && (!out_valid[d] || out_data[d] != outputs[d].pending_data))
                fail("cycle " + std::to_string(cycle) + ": " + OUTPUT_NAMES[d] + " withdrew or changed a word");
        }

    unsigned moves = 0;
    for (int s = 0; s < 4; s++)
        if (inputs[s].valid && in_ready[s])
            moves |= 1u << s;
    for (int d = 0; d < 2; d++)
        if (out_valid[d] && out_ready[d])
            moves |= 1u << (4 + d);
    trace = fnv(trace, moves | (enable ? 1u << 6 : 0) | (frame_active ? 1u << 7 : 0) | (ack_toggle ? 1u << 8 : 0));

    uint32_t ack_rdata = top->reg_ack_rdata;
    bool ack_error = top->reg_ack_error != 0;
    top->clk_core = 1;
    context->timeInc(1);
    top->eval();
    cycle++;

    // a stopped clock edge must change nothing
    if (!enable && !in_reset) {
        frozen_cycles++;
        if ((top->reg_ack_toggle != 0) != ack_toggle || (top->frame_active != 0) != frame_active ||
            top->fwd_out_data != out_data[0] || top->bwd_out_data != out_data[1] || top->reg_ack_rdata != ack_rdata ||
            (top->reg_ack_error != 0) != ack_error) {
            frozen_changes++;
            fail("cycle " + std::to_string(cycle) + ": core outputs changed while core_clock_enable was low");
        }
    }

    // assertions in the design count once per cycle, except under reset
    if (context->gotError()) {
        if (!in_reset)
            fail("cycle " + std::to_string(cycle) + ": assertion in the design");
        context->gotError(false);
    }

    for (int s = 0; s < 4; s++)
        if (moves & (1u << s)) {
            inputs[s].valid = false;
            inputs[s].next++;
            inputs[s].taken.push_back(cycle);
        }
    for (int d = 0; d < 2; d++) {
        if (!enable || in_reset) {
            outputs[d].pending = false;
            continue;
        }
        outputs[d].pending = out_valid[d] && !out_ready[d];
        outputs[d].pending_data = out_data[d] ^ (options.plant == "stream-rule" ? 1u : 0u);
        if (moves & (1u << (4 + d))) {
            outputs[d].words.push_back(out_data[d]);
            outputs[d].taken.push_back(cycle);
        }
    }
}

void Bench::wait_until(const std::function<bool()>& done, long limit, const std::string& what)
{
    long waited = 0;
    while (!done()) {
        if (waited++ > limit)
            throw Timeout("no " + what + " within " + std::to_string(limit) + " cycles");
        step();
    }
}

void Bench::idle(int cycles)
{
    for (int i = 0; i < cycles; i++)
        step();
}

Bench::Access Bench::access(bool write, uint32_t offset, uint32_t data)
{
    request_write = write;
    request_offset = offset;
    request_wdata = write ? data : stimulus.word();
    request_toggle = !request_toggle;
    long frozen_before = frozen_cycles;
    long waited = 0;
    step();
    while ((top->reg_ack_toggle != 0) != request_toggle) {
        if (waited++ - (frozen_cycles - frozen_before) > ACCESS_LIMIT)
            throw Timeout(std::string("no acknowledge for ") + (write ? "write " : "read ") + hex(offset, 4));
        step();
    }
    Access result;
    result.rdata = top->reg_ack_rdata;
    result.error = top->reg_ack_error != 0;
    return result;
}

uint32_t Bench::read(uint32_t offset, const std::string& record_name)
{
    Access result = access(false, offset, 0);
    results.push_back("read " + std::to_string(read_serial++) + " " + hex(offset, 4) + " " + hex(result.rdata) + " " +
                      (result.error ? "1" : "0") + (record_name.empty() ? "" : " " + record_name));
    expect(!result.error, "read of " + hex(offset, 4) + " ended with an error response");
    return result.rdata;
}

void Bench::write(uint32_t offset, uint32_t data)
{
    Access result = access(true, offset, data);
    expect(!result.error, "write of " + hex(offset, 4) + " ended with an error response");
}

void Bench::expect_read(uint32_t offset, uint32_t value, const std::string& name)
{
    uint32_t got = read(offset, name);
    expect(got == value, name + " reads " + hex(got) + ", expected " + hex(value));
}

void Bench::expect_refused(bool write, uint32_t offset, uint32_t data, const std::string& name)
{
    Access result = access(write, offset, data);
    results.push_back("refused " + hex(offset, 4) + " " + hex(result.rdata) + " " + (result.error ? "1" : "0"));
    expect(result.error && result.rdata == 0,
           name + " ended with error " + std::to_string(result.error) + " and data " + hex(result.rdata));
}

void Bench::reset_core(int cycles, bool planted)
{
    in_reset = true;
    reset_ignored = planted;
    feeding = false;
    freeze = false;
    freeze_left = 0;
    for (auto& in : inputs)
        in = Input();
    for (auto& out : outputs)
        out = Output();
    request_toggle = false;
    idle(cycles);
    in_reset = false;
    reset_ignored = false;
    range_known = false;
    frames_since_reset = 0;
}

void Bench::check_reset_values(const std::string& when)
{
    // the first access starts in the first cycle after reset
    expect_read(CORE_ID, CORE_ID_VALUE, "CORE_ID " + when);
    expect_read(WIDTH, 640, "WIDTH " + when);
    expect_read(HEIGHT, 400, "HEIGHT " + when);
    expect_read(THRESHOLD, 29, "THRESHOLD " + when);
    expect_read(FAIL_FACTOR, 2, "FAIL_FACTOR " + when);
    expect_read(FRAME_COUNT, 0, "FRAME_COUNT " + when);
    uint32_t status = read(CORE_STATUS, "CORE_STATUS " + when);
    expect((status & 1) == 0, "CORE_STATUS " + when + " shows FRAME_ACTIVE");
    uint32_t first = read(CYCLE_COUNTER, "CYCLE_COUNTER " + when);
    uint32_t second = read(CYCLE_COUNTER, "CYCLE_COUNTER " + when);
    expect(second > first, "CYCLE_COUNTER does not advance " + when);
}

void Bench::program(const Settings& settings)
{
    write(WIDTH, static_cast<uint32_t>(settings.width));
    write(HEIGHT, static_cast<uint32_t>(settings.height));
    write(THRESHOLD, settings.threshold);
    write(FAIL_FACTOR, settings.fail_factor);
    for (int i = 0; i < 1024; i++)
        if (!range_known || range_shadow[i] != settings.range[i]) {
            write(RANGE_BASE + 4 * i, settings.range[i]);
            range_shadow[i] = settings.range[i];
        }
    range_known = true;

    expect_read(WIDTH, static_cast<uint32_t>(settings.width), "WIDTH");
    expect_read(HEIGHT, static_cast<uint32_t>(settings.height), "HEIGHT");
    expect_read(THRESHOLD, settings.threshold, "THRESHOLD");
    expect_read(FAIL_FACTOR, settings.fail_factor, "FAIL_FACTOR");
    const int probes[] = {0, 1, 765, 1023, static_cast<int>(stimulus.below(1024))};
    for (int i : probes)
        expect_read(RANGE_BASE + 4 * i, settings.range[i], "RANGE[" + std::to_string(i) + "]");
}

void Bench::compare_frame(const Job& job, int index, int direction)
{
    const FrameSet& set = job.frames[index];
    int width = job.settings.width;
    size_t pixels = set.fwd.size();
    const Frame& expected = direction == FWD_OUT ? set.expect_fwd : set.expect_bwd;
    const std::vector<uint32_t>& words = outputs[direction].words;
    long mismatches = 0;
    uint64_t hash = 0xCBF29CE484222325ull;
    for (size_t i = 0; i < pixels; i++) {
        uint32_t got = words[index * pixels + i];
        uint32_t want = expected[i];
        if (options.plant == "flip-output" && frame_serial == 0 && i == pixels / 2 && direction == FWD_OUT)
            want ^= 1u << 17;
        hash = fnv(hash, got);
        if (got == want)
            continue;
        if (mismatches++ < 4)
            fail(job.name + " frame " + std::to_string(index) + " (" + set.name + ") " + OUTPUT_NAMES[direction] +
                 " at x " + std::to_string(i % width) + " y " + std::to_string(i / width) + ": expected " + hex(want) +
                 ", got " + hex(got) + "; inputs fwd " + hex(set.fwd[i]) + " bwd " + hex(set.bwd[i]));
    }
    if (mismatches == 0)
        pass();
    else if (mismatches > 4)
        fail(job.name + " frame " + std::to_string(index) + " " + OUTPUT_NAMES[direction] + ": " +
             std::to_string(mismatches) + " of " + std::to_string(pixels) + " words differ");
    results.push_back("frame " + std::to_string(frame_serial) + " " + OUTPUT_NAMES[direction] + " " + hex(hash, 16));
}

void Bench::frame_done(const Job& job, int index)
{
    int width = job.settings.width, height = job.settings.height;
    uint32_t steps = static_cast<uint32_t>((height + 11) * width);
    frames_since_reset++;

    uint32_t count = 0;
    for (int poll = 0; poll < 40; poll++) {
        count = read(FRAME_COUNT);
        if (count >= static_cast<uint32_t>(frames_since_reset))
            break;
    }
    expect(count == static_cast<uint32_t>(frames_since_reset),
           job.name + " frame " + std::to_string(index) + ": FRAME_COUNT " + std::to_string(count) + ", expected " +
               std::to_string(frames_since_reset));

    // later frames are checked for an increment of one
    frames_since_reset = count;
    uint32_t frame_cycles = read(FRAME_CYCLES, "FRAME_CYCLES");
    uint32_t stall_cycles = read(STALL_CYCLES, "STALL_CYCLES");
    results.push_back("frame " + std::to_string(frame_serial) + " " + job.name + " " + std::to_string(width) + "x" +
                      std::to_string(height) + " frame_cycles " + std::to_string(frame_cycles) + " stall_cycles " +
                      std::to_string(stall_cycles));
    const FrameSet& set = job.frames[index];
    auto passing = [](const Frame& frame) {
        return std::count_if(frame.begin(), frame.end(), [](uint32_t word) { return (word >> 1) & 1; });
    };
    std::printf("%-28s frame %d %-18s %3dx%-3d FRAME_CYCLES %6u STALL_CYCLES %6u passed %4ld %4ld\n",
                job.name.c_str(), index, set.name.c_str(), width, height, frame_cycles, stall_cycles,
                static_cast<long>(passing(set.expect_fwd)), static_cast<long>(passing(set.expect_bwd)));

    expect(frame_cycles >= steps, job.name + ": FRAME_CYCLES " + std::to_string(frame_cycles) + " below (H+11)*W " +
                                      std::to_string(steps));
    expect(stall_cycles <= frame_cycles - std::min(frame_cycles, steps),
           job.name + ": STALL_CYCLES " + std::to_string(stall_cycles) + " above FRAME_CYCLES - (H+11)*W");

    // frames without stream stalls, frozen or not
    if (treated_unstalled(job)) {
        bool followed = index + 1 < static_cast<int>(job.frames.size());
        uint32_t drain = DRAIN_BEYOND_MEDIAN + top->median_latency;
        expect(frame_cycles == steps + drain,
               job.name + " frame " + std::to_string(index) + ": FRAME_CYCLES " + std::to_string(frame_cycles) +
                   ", expected (H+11)*W+" + std::to_string(drain) + " " + std::to_string(steps + drain));
        if (followed)
            drain = 0;
        expect(stall_cycles == drain, job.name + " frame " + std::to_string(index) + ": STALL_CYCLES " +
                                          std::to_string(stall_cycles) + ", expected " + std::to_string(drain));
    }
}

void Bench::throughput_checks(const Job& job)
{
    size_t pixels = static_cast<size_t>(job.settings.width) * job.settings.height;
    long period = static_cast<long>(job.settings.height + 11) * job.settings.width;
    const size_t lead_limit = INPUT_QUEUE;

    // an input buffer may take the first words of a frame early
    for (size_t k = 0; k < job.frames.size(); k++) {
        std::string where = job.name + " frame " + std::to_string(k) + ": ";
        size_t base = k * pixels, last = base + pixels - 1;
        for (int s = 0; s < 4; s++) {
            const std::vector<uint64_t>& taken = inputs[s].taken;
            size_t lead = 0;
            for (size_t i = base + 1; i <= last; i++)
                if (taken[i] != taken[i - 1] + 1)
                    lead = i - base;
            expect(lead <= lead_limit, where + INPUT_NAMES[s] + " words not taken one per cycle after word " +
                                           std::to_string(lead_limit) + " (gap before word " + std::to_string(lead) +
                                           ")");
        }
        for (int d = 0; d < 2; d++)
            expect(outputs[d].taken[last] - outputs[d].taken[base] == pixels - 1,
                   where + OUTPUT_NAMES[d] + " words not delivered one per cycle");
        if (k > 0) {
            long gap = static_cast<long>(outputs[FWD_OUT].taken[base] - outputs[FWD_OUT].taken[base - pixels]);
            expect(gap == period, where + "first output " + std::to_string(gap) +
                                      " cycles after that of the previous frame, expected (H+11)*W " +
                                      std::to_string(period));
        }
    }
    expect(inputs[FWD_IN].taken == inputs[BWD_IN].taken, job.name + ": fwd_in and bwd_in move in different cycles");
    expect(inputs[GUIDE0_IN].taken == inputs[GUIDE1_IN].taken,
           job.name + ": guide0_in and guide1_in move in different cycles");
    expect(outputs[FWD_OUT].taken == outputs[BWD_OUT].taken, job.name + ": fwd_out and bwd_out move in different cycles");
}

void Bench::recover(const std::string& why)
{
    std::string state;
    for (int s = 0; s < 4; s++)
        state += std::string(" ") + INPUT_NAMES[s] + " " + std::to_string(inputs[s].next);
    for (int d = 0; d < 2; d++)
        state += std::string(" ") + OUTPUT_NAMES[d] + " " + std::to_string(outputs[d].words.size());
    fail((active ? active->name : std::string("setup")) + ": " + why + " (words moved:" + state + ", frame_active " +
         std::to_string(top->frame_active) + ")");
    results.push_back("timeout " + (active ? active->name : std::string("setup")));
    reset_core(8);
    check_reset_values("after recovery reset");
}

void Bench::run_job(Job& job)
{
    active = &job;
    int width = job.settings.width, height = job.settings.height;
    size_t pixels = static_cast<size_t>(width) * height;
    long frame_limit = FRAME_LIMIT_FACTOR * (height + 11) * width + 20000;

    wait_until([&] { return top->frame_active == 0; }, frame_limit, "idle core before " + job.name);
    program(job.settings);
    expect_read(FRAME_COUNT, static_cast<uint32_t>(frames_since_reset), "FRAME_COUNT before " + job.name);
    int range_index = static_cast<int>(stimulus.below(766));
    if (job.range_write_while_active && options.plant == "range-write-idle") {
        Access result = access(true, RANGE_BASE + 4 * range_index, range_shadow[range_index] ^ 0x5A);
        expect(result.error, job.name + ": range write while idle (planted) ended without an error response");
    }
    write(CORE_CONTROL, 1);

    for (int s = 0; s < 4; s++)
        inputs[s] = Input();
    for (int d = 0; d < 2; d++)
        outputs[d] = Output();
    for (const FrameSet& set : job.frames) {
        inputs[FWD_IN].words.insert(inputs[FWD_IN].words.end(), set.fwd.begin(), set.fwd.end());
        inputs[BWD_IN].words.insert(inputs[BWD_IN].words.end(), set.bwd.begin(), set.bwd.end());
        inputs[GUIDE0_IN].words.insert(inputs[GUIDE0_IN].words.end(), set.guide0.begin(), set.guide0.end());
        inputs[GUIDE1_IN].words.insert(inputs[GUIDE1_IN].words.end(), set.guide1.begin(), set.guide1.end());
    }
    input_stall = job.input_stall;
    output_stall = job.output_stall;
    freeze = job.freeze;
    feeding = true;

    if (job.reset_mid_frame) {
        size_t point = pixels / 4 + stimulus.below(static_cast<uint32_t>(pixels / 2));
        wait_until([&] { return inputs[FWD_IN].next >= point; }, frame_limit, "flow words before the reset");
        results.push_back("reset at fwd_in word " + std::to_string(inputs[FWD_IN].next));
        reset_core(3 + static_cast<int>(stimulus.below(20)), options.plant == "no-reset");
        check_reset_values("after a reset in mid-frame");
        active = nullptr;
        return;
    }

    size_t frames = job.frames.size();
    for (size_t k = 0; k < frames; k++) {
        if (job.range_write_while_active && k == 0) {
            wait_until([&] { return top->frame_active != 0 && inputs[FWD_IN].next > pixels / 4; }, frame_limit,
                       "frame_active");
            Access result = access(true, RANGE_BASE + 4 * range_index, range_shadow[range_index] ^ 0x5A);
            expect(result.error, job.name + ": range write while a frame is active ended without an error response");
            results.push_back("range write while active error " + std::to_string(result.error));
        }
        if (k + 1 == frames) {
            wait_until([&] { return outputs[FWD_OUT].words.size() > k * pixels; }, frame_limit,
                       "first output word of the last frame");
            write(CORE_CONTROL, 0);
        }
        wait_until(
            [&] {
                return outputs[FWD_OUT].words.size() >= (k + 1) * pixels &&
                       outputs[BWD_OUT].words.size() >= (k + 1) * pixels;
            },
            frame_limit, "end of frame " + std::to_string(k));
        compare_frame(job, static_cast<int>(k), FWD_OUT);
        compare_frame(job, static_cast<int>(k), BWD_OUT);
        frame_done(job, static_cast<int>(k));
        frame_serial++;
    }

    wait_until([&] { return top->frame_active == 0; }, frame_limit, "end of frame_active");
    freeze = false;
    idle(2 * static_cast<int>(width) + 50);
    feeding = false;
    for (int s = 0; s < 4; s++)
        expect(inputs[s].next == inputs[s].words.size() && !inputs[s].valid,
               job.name + ": " + INPUT_NAMES[s] + " took " + std::to_string(inputs[s].next) + " of " +
                   std::to_string(inputs[s].words.size()) + " words");
    for (int d = 0; d < 2; d++)
        expect(outputs[d].words.size() == frames * pixels, job.name + ": " + OUTPUT_NAMES[d] + " delivered " +
                                                             std::to_string(outputs[d].words.size()) + " words, expected " +
                                                             std::to_string(frames * pixels));

    if (treated_unstalled(job) && !job.freeze)
        throughput_checks(job);

    if (job.range_write_while_active)
        expect_read(RANGE_BASE + 4 * range_index, range_shadow[range_index],
                    "RANGE[" + std::to_string(range_index) + "] after the refused write");
    expect_read(FRAME_COUNT, static_cast<uint32_t>(frames_since_reset), "FRAME_COUNT after " + job.name);
    active = nullptr;
}

Frame Bench::random_guide(int width, int height)
{
    Frame guide(static_cast<size_t>(width) * height);
    int base[3], slope[3];
    for (int c = 0; c < 3; c++) {
        base[c] = stimulus.between(30, 220);
        slope[c] = stimulus.between(-6, 6);
    }
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            uint32_t word = stimulus.word() & 0xFF000000u;
            bool patch = ((x / 5) + (y / 3)) % 4 == 0;
            for (int c = 0; c < 3; c++) {
                int value = base[c] + slope[c] * (x - y) / 2 + (patch ? 90 : 0) + stimulus.between(-12, 12);
                if (stimulus.chance(0.02))
                    value = static_cast<int>(stimulus.below(256));
                value = std::max(0, std::min(255, value));
                word |= static_cast<uint32_t>(value) << (16 - 8 * c);
            }
            guide[static_cast<size_t>(y) * width + x] = word;
        }
    return guide;
}

void Bench::random_flow(int width, int height, int mu, int mv, double outliers, Frame& fwd, Frame& bwd)
{
    fwd.assign(static_cast<size_t>(width) * height, 0);
    bwd.assign(fwd.size(), 0);
    auto component = [&](int mean, int range) {
        if (stimulus.chance(outliers))
            return stimulus.between(-range, range);
        return mean + stimulus.between(-3, 3);
    };
    for (size_t i = 0; i < fwd.size(); i++) {
        fwd[i] = flow_word(component(mu, 16 * 24), component(mv, 16 * 10), stimulus.word());
        bwd[i] = flow_word(component(-mu, 16 * 24), component(-mv, 16 * 10), stimulus.word());
    }
}

FrameSet Bench::make_frames(const std::string& name, const Settings& settings, Frame fwd, Frame bwd, Frame guide0,
                            Frame guide1)
{
    FrameSet set;
    set.name = name;
    set.fwd = std::move(fwd);
    set.bwd = std::move(bwd);
    set.guide0 = std::move(guide0);
    set.guide1 = std::move(guide1);
    flowref::RefineResult expected = flowref::refine(settings, set.fwd, set.bwd, set.guide0, set.guide1);
    set.expect_fwd = std::move(expected.fwd);
    set.expect_bwd = std::move(expected.bwd);
    return set;
}

Settings Bench::random_settings(int width, int height)
{
    Settings settings = flowref::default_settings();
    settings.width = width;
    settings.height = height;
    settings.threshold = static_cast<uint16_t>(stimulus.chance(0.2) ? stimulus.below(65536) : stimulus.between(4, 60));
    settings.fail_factor = static_cast<uint8_t>(stimulus.below(16));
    int scale = stimulus.between(20, 400);
    for (int d = 0; d < 1024; d++) {
        int value = 255 * scale / (scale + d) + stimulus.between(-8, 8);
        settings.range[d] = static_cast<uint8_t>(std::max(0, std::min(255, value)));
    }
    return settings;
}

std::vector<Job> Bench::plan()
{
    std::vector<Job> jobs;
    auto random_job = [&](const std::string& name, int width, int height, int frames, int mu, int mv) {
        Job job;
        job.name = name;
        job.settings = random_settings(width, height);
        for (int k = 0; k < frames; k++) {
            Frame fwd, bwd;
            random_flow(width, height, mu, mv, 0.1, fwd, bwd);
            job.frames.push_back(make_frames("random", job.settings, fwd, bwd, random_guide(width, height),
                                             random_guide(width, height)));
        }
        return job;
    };
    auto uniform_set = [&](const std::string& name, const Settings& settings, int fu, int fv, int bu, int bv) {
        int width = settings.width, height = settings.height;
        Frame fwd(static_cast<size_t>(width) * height), bwd(fwd.size());
        for (size_t i = 0; i < fwd.size(); i++) {
            fwd[i] = flow_word(fu, fv, stimulus.word());
            bwd[i] = flow_word(bu, bv, stimulus.word());
        }
        return make_frames(name, settings, fwd, bwd, random_guide(width, height), random_guide(width, height));
    };

    // unstalled streams
    jobs.push_back(random_job("random 16x8", 16, 8, 3, 20, -10));
    jobs.back().settings.threshold = 27;
    for (auto& set : jobs.back().frames)
        set = make_frames(set.name, jobs.back().settings, set.fwd, set.bwd, set.guide0, set.guide1);

    {
        Job job;
        job.name = "static 32x12";
        job.settings = random_settings(32, 12);
        for (int k = 0; k < 2; k++)
            job.frames.push_back(uniform_set("static", job.settings, 0, 0, 0, 0));
        jobs.push_back(job);
    }

    {
        Job job = random_job("horizontal 64x24", 64, 24, 2, 16 * 5 + 7, 0);
        job.settings.threshold = 20;
        for (auto& set : job.frames)
            set = make_frames(set.name, job.settings, set.fwd, set.bwd, set.guide0, set.guide1);
        jobs.push_back(job);
    }

    // eight-row limit, with and without stalls
    for (int stalled = 0; stalled < 2; stalled++) {
        Job job;
        job.name = stalled ? "vertical reach stalled" : "vertical reach 32x12";
        job.settings = random_settings(32, 12);
        job.settings.threshold = 40;
        job.frames.push_back(uniform_set("v +8.0", job.settings, 0, 128, 0, -128));
        job.frames.push_back(uniform_set("v -8.0", job.settings, 0, -128, 0, 128));
        job.frames.push_back(uniform_set("v +8.0625", job.settings, 0, 129, 0, -129));
        job.frames.push_back(uniform_set("v -8.0625", job.settings, 0, -129, 0, 129));
        if (stalled) {
            job.input_stall = 0.3;
            job.output_stall = 0.3;
        }
        jobs.push_back(job);
    }

    // targets on the last column and row, and the oldest-row tap
    for (int size = 0; size < 3; size++) {
        int width = size == 2 ? 64 : 32, height = size == 2 ? 24 : 12;
        Job job;
        job.name = std::string(size == 1 ? "frame edges stalled " : "frame edges ") + std::to_string(width) + "x" +
                   std::to_string(height);
        job.settings = random_settings(width, height);
        job.settings.threshold = 30;
        if (size == 1) {
            job.input_stall = 0.25;
            job.output_stall = 0.25;
        }

        Frame fwd(static_cast<size_t>(width) * height), bwd(fwd.size());
        for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) {
                size_t i = static_cast<size_t>(y) * width + x;
                int down = std::min(height - 1 - y, 8);
                fwd[i] = flow_word(16 * (width - 1 - x), 16 * down, stimulus.word());
                bwd[i] = flow_word(-16 * (width - 1 - x) + stimulus.between(-2, 2), -16 * std::min(down, y),
                                   stimulus.word());
            }
        job.frames.push_back(make_frames("far edge targets", job.settings, fwd, bwd, random_guide(width, height),
                                         random_guide(width, height)));
        job.frames.push_back(uniform_set("edge +1.0", job.settings, 16, 16, -16, -16));
        job.frames.push_back(uniform_set("edge +1.0625", job.settings, 17, 17, -17, -17));
        for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) {
                size_t i = static_cast<size_t>(y) * width + x;
                if (x == width - 1) {
                    fwd[i] = flow_word(-16 * (width - 1), -128, stimulus.word());
                    bwd[i] = flow_word(-16 * (width - 1), -128, stimulus.word());
                } else {
                    fwd[i] = flow_word(stimulus.between(-40, 40), stimulus.between(-40, 40), stimulus.word());
                    bwd[i] = flow_word(16 * (width - 1 - x), 128, stimulus.word());
                }
            }
        job.frames.push_back(make_frames("oldest row tap", job.settings, fwd, bwd, random_guide(width, height),
                                         random_guide(width, height)));
        jobs.push_back(job);
    }

    // weight corner cases
    {
        Job job = random_job("zero range table", 32, 12, 1, 8, 8);
        job.settings.range.fill(0);
        job.input_stall = 0.2;
        job.output_stall = 0.2;
        for (auto& set : job.frames)
            set = make_frames(set.name, job.settings, set.fwd, set.bwd, set.guide0, set.guide1);
        jobs.push_back(job);
    }
    for (int factor : {0, 15}) {
        Job job = random_job("fail factor " + std::to_string(factor), 32, 12, 1, 30, 20);
        job.settings.fail_factor = static_cast<uint8_t>(factor);
        job.settings.threshold = 6;
        job.input_stall = 0.2;
        job.output_stall = 0.1;
        for (auto& set : job.frames) {
            Frame fwd, bwd;
            random_flow(32, 12, 30, 20, 0.4, fwd, bwd);
            set = make_frames(set.name, job.settings, fwd, bwd, set.guide0, set.guide1);
        }
        jobs.push_back(job);
    }

    // random fields with stalls
    const std::pair<int, int> sizes[] = {{16, 8}, {32, 12}, {64, 24}, {40, 10}, {18, 9}};
    for (int n = 0; n < 5; n++) {
        auto [width, height] = sizes[n];
        Job job = random_job("random stalled " + std::to_string(width) + "x" + std::to_string(height), width, height,
                             2, stimulus.between(-60, 60), stimulus.between(-100, 100));
        job.input_stall = 0.1 * stimulus.between(1, 5);
        job.output_stall = 0.1 * stimulus.between(0, 5);
        job.range_write_while_active = n == 1;
        jobs.push_back(job);
    }

    // root clock enable held low
    {
        Job job = random_job("frozen 64x24", 64, 24, 2, -30, 40);
        job.freeze = true;
        jobs.push_back(job);
    }

    // generator scenes
    for (const std::string& dir : options.scenes) {
        Job job;
        job.name = "scene " + dir.substr(dir.find_last_of('/') + 1);
        job.settings = flowref::default_settings();
        job.settings.width = options.scene_width;
        job.settings.height = options.scene_height;
        auto load = [&](const char* file) {
            return flowref::load_frame(dir + "/" + file, options.scene_width, options.scene_height);
        };
        job.frames.push_back(make_frames("scene", job.settings, load("fwd.bin"), load("bwd.bin"), load("guide0.bin"),
                                         load("guide1.bin")));
        job.input_stall = 0.15;
        job.output_stall = 0.15;
        jobs.push_back(job);
    }

    // reset in mid-frame, then a clean frame
    {
        Job job = random_job("reset mid-frame", 32, 12, 1, 10, -10);
        job.input_stall = 0.1;
        job.reset_mid_frame = true;
        jobs.push_back(job);
        Job after = random_job("after reset 32x12", 32, 12, 1, 10, -10);
        after.input_stall = 0.1;
        after.output_stall = 0.1;
        jobs.push_back(after);
    }
    return jobs;
}

void Bench::run()
{
    results.push_back("view " + options.view);
    results.push_back("seed " + std::to_string(options.seed));
    std::printf("MEDIAN_LATENCY %d, unstalled FRAME_CYCLES (H+11)*W+%u\n", top->median_latency,
                DRAIN_BEYOND_MEDIAN + top->median_latency);

    try {
        reset_core(5);
        check_reset_values("after power-up reset");
        write(WIDTH, 100);
        write(HEIGHT, 77);
        write(THRESHOLD, 0xBEEF);
        write(FAIL_FACTOR, 9);
        expect_read(WIDTH, 100, "WIDTH written 100");
        expect_read(HEIGHT, 77, "HEIGHT written 77");
        expect_read(THRESHOLD, 0xBEEF, "THRESHOLD written 0xbeef");
        expect_read(FAIL_FACTOR, 9, "FAIL_FACTOR written 9");
        expect_refused(true, CORE_ID, 0, "write to CORE_ID");
        expect_refused(true, FRAME_COUNT, 5, "write to FRAME_COUNT");
        expect_refused(false, 0x02C, 0, "read of 0x02c");
        expect_refused(false, 0xFFC, 0, "read of 0xffc");
        expect_refused(true, WIDTH, 15, "WIDTH 15");
        expect_refused(true, WIDTH, 101, "WIDTH 101");
        expect_refused(true, WIDTH, 642, "WIDTH 642");
        expect_refused(true, HEIGHT, 7, "HEIGHT 7");
        expect_refused(true, HEIGHT, 401, "HEIGHT 401");
        expect_read(CORE_ID, CORE_ID_VALUE, "CORE_ID after a refused write");
        expect_read(FRAME_COUNT, 0, "FRAME_COUNT after a refused write");
        expect_read(WIDTH, 100, "WIDTH after refused writes");
        expect_read(HEIGHT, 77, "HEIGHT after refused writes");
        expect_read(FRAME_COUNT, 0, "FRAME_COUNT before the first frame");

        // CYCLE_COUNTER over 100 running cycles, without and with a stop
        uint32_t start = read(CYCLE_COUNTER, "CYCLE_COUNTER");
        idle(100);
        uint32_t span = read(CYCLE_COUNTER, "CYCLE_COUNTER") - start;
        start = read(CYCLE_COUNTER, "CYCLE_COUNTER");
        freeze_left = 37;
        idle(137);
        uint32_t stopped_span = read(CYCLE_COUNTER, "CYCLE_COUNTER") - start;
        expect(span > 100 && stopped_span == span, "CYCLE_COUNTER advanced by " + std::to_string(stopped_span) +
                                                        " across a stop of 37 cycles, " + std::to_string(span) +
                                                        " without it");
    } catch (const Timeout& error) {
        recover(error.what());
    }

    std::vector<Job> jobs = plan();
    for (Job& job : jobs) {
        try {
            run_job(job);
        } catch (const Timeout& error) {
            try {
                recover(error.what());
            } catch (const Timeout& again) {
                fail(std::string("no recovery: ") + again.what());
                return;
            }
        }
    }

    try {
        expect_read(CORE_ID, CORE_ID_VALUE, "CORE_ID at the end");
        expect_read(WIDTH, 32, "WIDTH at the end");
        expect_read(HEIGHT, 12, "HEIGHT at the end");
        read(FRAME_CYCLES, "FRAME_CYCLES at the end");
        read(CYCLE_COUNTER, "CYCLE_COUNTER at the end");
    } catch (const Timeout& error) {
        recover(error.what());
    }
}

int Bench::finish()
{
    results.push_back("trace " + hex(trace, 16));
    results.push_back("cycles " + std::to_string(cycle));
    if (!options.results.empty()) {
        std::ofstream file(options.results);
        for (const std::string& line : results)
            file << line << "\n";
        if (!file)
            fail("cannot write " + options.results);
    }
    std::printf("%llu cycles, %ld frozen\n", static_cast<unsigned long long>(cycle), frozen_cycles);
    std::printf("%ld cycles with a handshake open while stopped or in reset, %ld frozen cycles with a change\n",
                handshake_violations, frozen_changes);
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string name = argv[i];
        bool has_value = i + 1 < argc;
        if (name == "--seed" && has_value)
            options.seed = static_cast<unsigned>(std::atol(argv[++i]));
        else if (name == "--view" && has_value)
            options.view = argv[++i];
        else if (name == "--results" && has_value)
            options.results = argv[++i];
        else if (name == "--scene" && has_value)
            options.scenes.push_back(argv[++i]);
        else if (name == "--scene-size" && has_value) {
            if (std::sscanf(argv[++i], "%dx%d", &options.scene_width, &options.scene_height) != 2) {
                std::printf("bad --scene-size\n0 passed, 1 failed\n");
                return 1;
            }
        } else if (name == "--plant" && has_value)
            options.plant = argv[++i];
        else {
            std::printf("usage: core_test [--seed S] [--view V] [--results FILE] [--scene DIR]... [--scene-size WxH] "
                        "[--plant flip-output|stalled-as-unstalled|range-write-idle|freeze-ignored|no-reset|stream-rule]\n0 passed, 1 failed\n");
            return 1;
        }
    }

    const char* const plants[] = {"", "flip-output", "stalled-as-unstalled", "range-write-idle", "freeze-ignored",
                                  "no-reset",
                                  "stream-rule"};
    if (std::find(std::begin(plants), std::end(plants), options.plant) == std::end(plants)) {
        std::printf("unknown plant %s\n0 passed, 1 failed\n", options.plant.c_str());
        return 1;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(static_cast<int>(options.seed));
    context->fatalOnError(false);
    Bench bench(options, context.get());
    try {
        bench.run();
    } catch (const std::exception& error) {
        bench.abort(error.what());
    }
    return bench.finish();
}
