#include "Vstalls_bench.h"
#include "tally.hpp"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <optional>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#ifndef TIMESTAMP_BITS
#define TIMESTAMP_BITS 16
#endif

namespace {

constexpr int CROSSINGS = 12;
constexpr int OWN_SOURCES = 6;
constexpr uint32_t SATURATED = 0xFFFFFF;
constexpr uint32_t MINIMUM_RESET = 32;
constexpr uint64_t TIMESTAMP_MASK = (uint64_t(1) << TIMESTAMP_BITS) - 1;
constexpr size_t DEPTH = 4096;

enum Offset : uint16_t {
    TRACE_CONTROL = 0x00,
    TRACE_STATUS = 0x04,
    SAMPLE_INTERVAL = 0x14,
    LOST_EVENTS = 0x1C,
    ENTRY_COUNT = 0x20,
    READ_INDEX = 0x28,
    READ_DATA0 = 0x2C,
    READ_DATA1 = 0x30,
    READ_DATA2 = 0x34,
    STALL_MINIMUM = 0x38,
};

constexpr uint32_t ARM = 1;
constexpr uint32_t CLEAR = 4;

int source_of(int crossing)
{
    if (crossing < OWN_SOURCES)
        return 8 + crossing;
    return crossing < 9 ? 14 : 15;
}

uint8_t start_code(int crossing) { return uint8_t(0x10 + crossing); }
uint8_t end_code(int crossing) { return uint8_t(0x20 + crossing); }

template <typename T>
uint32_t get_field(const T& value, int lsb, int width)
{
    uint64_t word = uint64_t(value);
    return uint32_t((word >> lsb) & ((uint64_t(1) << width) - 1));
}

template <size_t N>
uint32_t get_field(const VlWide<N>& wide, int lsb, int width)
{
    uint32_t result = 0;
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        result |= uint32_t(wide[bit / 32] >> (bit % 32) & 1) << b;
    }
    return result;
}

template <typename T>
void set_field(T& value, int lsb, int width, uint32_t field)
{
    uint64_t mask = ((uint64_t(1) << width) - 1) << lsb;
    value = T((uint64_t(value) & ~mask) | (uint64_t(field) << lsb & mask));
}

template <size_t N>
void set_field(VlWide<N>& wide, int lsb, int width, uint32_t field)
{
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit % 32);
        if (field >> b & 1)
            wide[bit / 32] |= mask;
        else
            wide[bit / 32] &= ~mask;
    }
}

// the former of one crossing as the chapter Trace buffer (section Stall
// events) states it. The length count is unknown after power-up until the
// crossing is seen without a stall.
struct Former {
    bool open = false;
    bool known = false;
    uint32_t count = 0;

    // request of the cycle, or nothing where the rule leaves it open
    std::optional<bool> request(bool level, uint32_t minimum) const
    {
        if (open)
            return !level;
        if (!level)
            return false;
        if (!known)
            return std::nullopt;
        return count >= minimum;
    }

    void clock(bool level, bool served, bool in_reset)
    {
        bool presented_end = served && open;
        if ((!open && !level) || presented_end) {
            count = 0;
            known = true;
        } else if (count < SATURATED) {
            count++;
        }
        if (served)
            open = !open;
        if (in_reset)
            open = false;
    }
};

struct Entry {
    uint8_t source = 0;
    uint8_t code = 0;
    uint32_t timestamp = 0;
    uint32_t payload = 0;
    uint64_t cycle = 0;

    bool same(const Entry& other) const
    {
        return source == other.source && code == other.code && timestamp == other.timestamp &&
               payload == other.payload;
    }
};

std::string describe(const Entry& entry)
{
    char text[80];
    std::snprintf(text, sizeof text, "source %02x code %02x timestamp %u payload %u", entry.source, entry.code,
                  entry.timestamp, entry.payload);
    return text;
}

struct Profile {
    bool active = false;
    uint32_t stall_mean = 8;
    uint32_t gap_mean = 8;
    double boundary = 0.0;
};

struct Recording {
    uint32_t status = 0;
    uint32_t lost = 0;
    std::vector<Entry> entries;
};

class Bench {
public:
    Bench(uint32_t seed, bool system, int plant, bool power_up_stalled = false)
        : random(seed), system(system)
    {
        context->randReset(2);
        dut = std::make_unique<Vstalls_bench>(context.get());
        dut->system_mode = system;
        dut->plant = plant;
        dut->rst_sys_n = 0;
        dut->clk_sys = 0;
        if (power_up_stalled)
            for (int c = 0; c < CROSSINGS; c++)
                script(c, true, 200 + 37 * c);
        dut->eval();
        run(6);
        dut->rst_sys_n = 1;
        run(4);
    }

    // one sys cycle: inputs, settle, compare with the former, clock edge
    void cycle()
    {
        uint32_t levels = 0;
        for (int c = 0; c < CROSSINGS; c++)
            if (next_level(c))
                levels |= 1u << c;
        dut->stall_level = levels;
        dut->minimum_input = unit_minimum;
        bool in_reset = !dut->rst_sys_n;

        uint32_t mask = 0;
        for (int c = 0; c < CROSSINGS; c++) {
            bool serve = withhold[c] == 0 && (serve_share[c] >= 1.0 || chance(random) < serve_share[c]);
            if (withhold[c] > 0)
                withhold[c]--;
            if (serve && !in_reset)
                mask |= 1u << c;
        }
        dut->served_mask = mask;

        uint32_t dma = 0;
        for (int i = 0; i < 8 && dma_rate > 0.0; i++)
            if (chance(random) < dma_rate) {
                dma |= 1u << i;
                set_field(dut->dma_code, i * 8, 8, 1 + random() % 5);
                set_field(dut->dma_payload, i * 24, 24, random() & 0xFFFFFF);
            }
        dut->dma_valid = dma;
        for (int s = 0; s < 2; s++) {
            if (!other_pending[s] && other_rate > 0.0 && chance(random) < other_rate) {
                other_pending[s] = true;
                other_payload[s] = random() & 0xFFFFFF;
            }
            set_field(dut->other_code, s * 8, 8, s == 0 ? 0x30 : 0x31);
            set_field(dut->other_payload, s * 24, 24, other_payload[s]);
        }
        dut->other_valid = uint32_t(other_pending[0]) | uint32_t(other_pending[1]) << 1;
        if (system && sample_interval != 0)
            for (int j = 0; j < 8; j++)
                set_field(dut->level_value, j * 16, 16, level_of(j));

        dut->cfg_valid = access_open;
        dut->cfg_write = access_write;
        dut->cfg_addr = access_offset;
        dut->cfg_wdata = access_data;
        dut->clk_sys = 0;
        dut->eval();

        // register answer, which takes effect in this cycle
        if (access_open && dut->cfg_done) {
            access_open = false;
            access_answered = true;
            access_error = dut->cfg_error;
            access_rdata = dut->cfg_rdata;
            access_cycle = now;
            if (access_write && !access_error) {
                if (access_offset == STALL_MINIMUM)
                    system_minimum = access_data & 0xFFFF;
                if (access_offset == SAMPLE_INTERVAL)
                    sample_interval = access_data & 0xFFFFFF;
                if (access_offset == TRACE_CONTROL && (access_data & ARM)) {
                    recording = true;
                    arm_cycle = now;
                    expected.clear();
                } else if (access_offset == TRACE_CONTROL && (access_data & CLEAR)) {
                    recording = false;
                    clear_cycle = now;
                }
            }
        }
        if (in_reset) {
            system_minimum = MINIMUM_RESET;
            sample_interval = 0;
            recording = false;
        }
        uint32_t minimum = system ? system_minimum : unit_minimum;
        if (system && now > 0 && dut->stall_minimum != minimum)
            mismatch("stall_minimum " + std::to_string(dut->stall_minimum) + ", expected " +
                     std::to_string(minimum));

        // former outputs against the reference
        uint32_t request = dut->stall_request;
        for (int c = 0; c < CROSSINGS && !in_reset; c++) {
            bool level = levels >> c & 1;
            bool actual = request >> c & 1;
            std::optional<bool> want = formers[c].request(level, minimum);
            if (want && *want != actual)
                mismatch("crossing " + std::to_string(c) + " request " + std::to_string(actual) + ", expected " +
                         std::to_string(*want));
            if (!actual || !want || !*want)
                continue;
            uint32_t code = get_field(dut->stall_code, c * 8, 8);
            uint32_t payload = get_field(dut->stall_payload, c * 24, 24);
            uint32_t want_code = formers[c].open ? end_code(c) : start_code(c);
            if (code != want_code)
                mismatch("crossing " + std::to_string(c) + " code " + std::to_string(code) + ", expected " +
                         std::to_string(want_code));
            if (formers[c].known && payload != formers[c].count)
                mismatch("crossing " + std::to_string(c) + " payload " + std::to_string(payload) + ", expected " +
                         std::to_string(formers[c].count));
        }

        // presented events, in order of event input within the cycle
        uint32_t served = dut->stall_served;
        if (served & ~request)
            mismatch("stall_served without stall_request");
        std::vector<Entry> presented;
        for (int i = 0; i < 8; i++)
            if (system && (dma >> i & 1))
                presented.push_back({uint8_t(i), uint8_t(get_field(dut->dma_code, i * 8, 8)), 0,
                                     get_field(dut->dma_payload, i * 24, 24), now});
        for (int source = 8; source < 16; source++) {
            for (int c = 0; c < CROSSINGS; c++)
                if ((served >> c & 1) && source_of(c) == source) {
                    Entry entry{uint8_t(source), uint8_t(get_field(dut->stall_code, c * 8, 8)), 0,
                                get_field(dut->stall_payload, c * 24, 24), now};
                    presented.push_back(entry);
                    stall_presented(c, entry, levels >> c & 1, minimum);
                }
            if (source >= 14 && (dut->other_presented >> (source - 14) & 1)) {
                int s = source - 14;
                presented.push_back({uint8_t(source), uint8_t(s == 0 ? 0x30 : 0x31), 0, other_payload[s], now});
                other_pending[s] = false;
            }
        }
        if (system && recording && now > arm_cycle) {
            uint64_t time = now - arm_cycle - 1;
            if (sample_interval != 0 && time % sample_interval == 0)
                for (int j = 0; j < 8; j++)
                    presented.push_back({uint8_t(0x80 + j), 0x40, 0, level_of(j), now});
            if (time != 0 && (time & TIMESTAMP_MASK) == 0)
                presented.push_back({0xFF, 0xF0, 0, uint32_t(time >> TIMESTAMP_BITS) & 0xFFFFFF, now});
            for (Entry& entry : presented) {
                entry.timestamp = uint32_t(time & TIMESTAMP_MASK);
                expected.push_back(entry);
            }
        }

        // reference and level history
        for (int c = 0; c < CROSSINGS; c++) {
            bool level = levels >> c & 1;
            if (level && !(previous_levels >> c & 1))
                rises[c].push_back(now);
            formers[c].clock(level, served >> c & 1, in_reset);
        }
        previous_levels = levels;

        dut->clk_sys = 1;
        dut->eval();
        now++;
    }

    void run(uint64_t cycles)
    {
        for (uint64_t i = 0; i < cycles; i++)
            cycle();
    }

    void script(int crossing, bool level, uint64_t length)
    {
        if (length > 0)
            segments[crossing].push_back({level, length});
    }

    // the level from the end of the script up to a cycle
    void script_until(int crossing, bool level, uint64_t until)
    {
        uint64_t end = now;
        for (const auto& segment : segments[crossing])
            end += segment.second;
        if (until < end)
            throw std::runtime_error("script runs backwards");
        script(crossing, level, until - end);
    }

    // cycles until every scripted segment has been played
    void run_scripts()
    {
        for (;;) {
            bool pending = false;
            for (int c = 0; c < CROSSINGS; c++)
                pending |= !segments[c].empty();
            if (!pending)
                return;
            cycle();
        }
    }

    void set_reset(bool asserted)
    {
        dut->rst_sys_n = !asserted;
        dut->eval();
        if (asserted) {
            access_open = false;
            for (Former& former : formers)
                former.open = false;
        }
    }

    // register access as the interconnect presents it, stimulus running
    uint32_t access(bool write, uint16_t offset, uint32_t data, bool* error = nullptr)
    {
        access_open = true;
        access_answered = false;
        access_write = write;
        access_offset = offset;
        access_data = data;
        for (int waited = 0; !access_answered; waited++) {
            if (waited > 64)
                throw std::runtime_error("register access not answered");
            cycle();
        }
        if (error)
            *error = access_error;
        else if (access_error)
            tally::record(false, __FILE__, __LINE__, "access to " + std::to_string(offset) + " refused");
        return access_rdata;
    }

    uint32_t read(uint16_t offset) { return access(false, offset, 0); }
    void write(uint16_t offset, uint32_t data) { access(true, offset, data); }

    void arm() { write(TRACE_CONTROL, ARM); }

    void stop_random()
    {
        for (int c = 0; c < CROSSINGS; c++) {
            profiles[c].active = false;
            segments[c].clear();
        }
    }

    // stall levels low, other traffic stopped and the queue drained
    void quiesce()
    {
        stop_random();
        dma_rate = 0.0;
        other_rate = 0.0;
        std::fill(std::begin(serve_share), std::end(serve_share), 1.0);
        std::fill(std::begin(withhold), std::end(withhold), 0);
        uint64_t quiet = 0;
        while (quiet < 48) {
            bool busy = dut->stall_request != 0 || other_pending[0] || other_pending[1];
            quiet = busy ? 0 : quiet + 1;
            cycle();
        }
    }

    // CLEAR, then the figures and every entry of the recording
    Recording finish()
    {
        quiesce();
        write(TRACE_CONTROL, CLEAR);
        run(4);
        Recording result;
        result.status = read(TRACE_STATUS);
        result.lost = read(LOST_EVENTS);
        uint32_t count = read(ENTRY_COUNT);
        write(READ_INDEX, 0);
        for (uint32_t i = 0; i < count; i++) {
            Entry entry;
            uint32_t word = read(READ_DATA0);
            entry.code = uint8_t(word >> 24);
            entry.payload = word & 0xFFFFFF;
            entry.timestamp = uint32_t(read(READ_DATA1) & TIMESTAMP_MASK);
            entry.source = uint8_t(read(READ_DATA2));
            result.entries.push_back(entry);
        }
        return result;
    }

    // the recorded entries are the presented ones in order, less exactly
    // LOST_EVENTS of them; each recorded entry learns its cycle
    int compare_presented(Recording& recording)
    {
        int faults = 0;
        size_t position = 0;
        for (Entry& entry : recording.entries) {
            while (position < expected.size() && !expected[position].same(entry))
                position++;
            if (position == expected.size()) {
                if (faults++ < 4)
                    std::printf("FAIL %s: recorded entry never presented: %s\n", tally::counts().test.c_str(),
                                describe(entry).c_str());
                continue;
            }
            entry.cycle = expected[position++].cycle;
        }
        size_t missing = expected.size() - recording.entries.size();
        if (faults == 0 && missing != recording.lost) {
            faults++;
            std::printf("FAIL %s: %zu presented, %zu recorded, LOST_EVENTS %u\n", tally::counts().test.c_str(),
                        expected.size(), recording.entries.size(), recording.lost);
        }
        return faults;
    }

    void mismatch(const std::string& what)
    {
        if (mismatches++ < 6)
            std::printf("FAIL %s: cycle %llu: %s\n", tally::counts().test.c_str(), (unsigned long long)now,
                        what.c_str());
    }

    // counts of the test so far, each a single check
    void settle_checks()
    {
        CHECK_EQUAL(mismatches, 0);
        CHECK_EQUAL(rule_faults, 0);
        mismatches = 0;
        rule_faults = 0;
    }

    uint32_t random_below(uint32_t bound) { return uint32_t(random() % bound); }

    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vstalls_bench> dut;
    std::mt19937 random;
    std::uniform_real_distribution<double> chance{0.0, 1.0};
    bool system;
    uint64_t now = 0;

    uint32_t unit_minimum = MINIMUM_RESET;
    uint32_t system_minimum = MINIMUM_RESET;
    uint32_t sample_interval = 0;
    double serve_share[CROSSINGS] = {1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    uint64_t withhold[CROSSINGS] = {};
    double dma_rate = 0.0;
    double other_rate = 0.0;
    Profile profiles[CROSSINGS];
    Former formers[CROSSINGS];

    bool recording = false;
    uint64_t arm_cycle = 0;
    uint64_t access_cycle = 0;
    uint64_t clear_cycle = 0;
    std::vector<Entry> expected;
    std::vector<Entry> stall_log[CROSSINGS];
    std::vector<uint64_t> rises[CROSSINGS];
    int mismatches = 0;
    int rule_faults = 0;
    uint64_t events = 0;

private:
    bool next_level(int crossing)
    {
        auto& queue = segments[crossing];
        if (queue.empty() && profiles[crossing].active)
            draw(crossing);
        if (queue.empty())
            return false;
        bool level = queue.front().first;
        if (--queue.front().second == 0)
            queue.pop_front();
        return level;
    }

    void draw(int crossing)
    {
        const Profile& profile = profiles[crossing];
        uint32_t minimum = system ? system_minimum : unit_minimum;
        std::geometric_distribution<uint32_t> stall(1.0 / profile.stall_mean);
        std::geometric_distribution<uint32_t> gap(1.0 / profile.gap_mean);
        uint64_t length = stall(random) + 1;
        if (chance(random) < profile.boundary)
            length = std::max<int64_t>(1, int64_t(minimum) - 1 + int64_t(random() % 3));
        script(crossing, false, gap(random) + 1);
        script(crossing, true, length);
    }

    uint32_t level_of(int input) const { return uint32_t((now * 7 + uint64_t(input) * 4099) & 0xFFFF); }

    // rules of the chapter that need no reference: the entry minus its
    // payload is the first cycle of a stall, STALL_START and STALL_END
    // alternate, and a crossing with a source of its own never waits
    void stall_presented(int crossing, const Entry& entry, bool level, uint32_t minimum)
    {
        events++;
        bool start = entry.code == start_code(crossing);
        bool end = entry.code == end_code(crossing);
        if (!formers[crossing].known)
            return;
        auto fault = [&](const std::string& what) {
            if (rule_faults++ < 6)
                std::printf("FAIL %s: cycle %llu: crossing %d %s\n", tally::counts().test.c_str(),
                            (unsigned long long)now, crossing, what.c_str());
        };
        if (!start && !end)
            fault("code " + std::to_string(entry.code));
        if (entry.payload != SATURATED &&
            !std::binary_search(rises[crossing].begin(), rises[crossing].end(), now - entry.payload) &&
            !(level && !(previous_levels >> crossing & 1) && entry.payload == 0))
            fault("payload " + std::to_string(entry.payload) + " names no first stall cycle");
        bool expect_start = formers[crossing].open == false;
        if (start != expect_start)
            fault(start ? "STALL_START while open" : "STALL_END while closed");
        if (start && (!level || entry.payload < minimum))
            fault("STALL_START without a stall of M cycles");
        if (end && level)
            fault("STALL_END while stalling");
        if (system && crossing < OWN_SOURCES) {
            if (start && entry.payload != minimum && entry.payload != SATURATED && !after_minimum_change)
                fault("STALL_START of an own source not at M");
            if (end && !(previous_levels >> crossing & 1))
                fault("STALL_END of an own source late");
        }
        stall_log[crossing].push_back(entry);
    }

public:
    bool after_minimum_change = false;

private:
    std::deque<std::pair<bool, uint64_t>> segments[CROSSINGS];
    uint32_t previous_levels = 0;
    bool other_pending[2] = {};
    uint32_t other_payload[2] = {};
    bool access_open = false;
    bool access_answered = false;
    bool access_write = false;
    bool access_error = false;
    uint16_t access_offset = 0;
    uint32_t access_data = 0;
    uint32_t access_rdata = 0;
};

uint32_t seed = 1;
int plant = 0;

const uint32_t minimums[] = {0, 1, 2, 3, 7, 25, 32, 100};

// module alone: the reference in every cycle

void unit_random_own(Bench& bench)
{
    for (int c = 0; c < CROSSINGS; c++)
        bench.profiles[c] = {true, uint32_t(2 + c * 3), uint32_t(3 + c), 0.3};
    for (int phase = 0; phase < 40; phase++) {
        bench.unit_minimum = minimums[bench.random_below(8)];
        bench.run(2000 + bench.random_below(6000));
    }
    bench.settle_checks();
    CHECK(bench.events > 10000);
}

void unit_random_waits(Bench& bench)
{
    for (int c = 0; c < CROSSINGS; c++)
        bench.profiles[c] = {true, uint32_t(2 + (c * 5) % 40), uint32_t(2 + (c * 7) % 20), 0.25};
    const double shares[] = {1.0, 0.9, 0.5, 0.1, 0.02};
    for (int phase = 0; phase < 60; phase++) {
        bench.unit_minimum = minimums[bench.random_below(8)];
        for (double& share : bench.serve_share)
            share = shares[bench.random_below(5)];
        bench.run(1000 + bench.random_below(5000));
    }
    bench.settle_checks();
    CHECK(bench.events > 10000);
}

// stalls of M - 1, M and M + 1 cycles on every crossing, served at once
void unit_boundaries(Bench& bench)
{
    const uint32_t values[] = {0, 1, 2, 7, 32, 1000, 65535};
    for (uint32_t minimum : values) {
        bench.unit_minimum = minimum;
        for (int64_t delta = -1; delta <= 1; delta++) {
            int64_t length = int64_t(minimum) + delta;
            if (length < 1)
                continue;
            size_t before[CROSSINGS];
            uint64_t start = bench.now + 3;
            for (int c = 0; c < CROSSINGS; c++) {
                before[c] = bench.stall_log[c].size();
                bench.script(c, false, 3);
                bench.script(c, true, uint64_t(length));
                bench.script(c, false, 3);
            }
            bench.run_scripts();
            for (int c = 0; c < CROSSINGS; c++) {
                const auto& log = bench.stall_log[c];
                size_t fresh = log.size() - before[c];
                if (uint64_t(length) <= minimum) {
                    CHECK_EQUAL(fresh, size_t(0));
                    continue;
                }
                CHECK_EQUAL(fresh, size_t(2));
                if (fresh != 2)
                    continue;
                const Entry& first = log[before[c]];
                const Entry& second = log[before[c] + 1];
                CHECK_EQUAL(first.code, start_code(c));
                CHECK_EQUAL(first.cycle, start + minimum);
                CHECK_EQUAL(first.payload, minimum);
                CHECK_EQUAL(second.code, end_code(c));
                CHECK_EQUAL(second.cycle, start + uint64_t(length));
                CHECK_EQUAL(second.payload, uint32_t(length));
            }
        }
    }
    bench.settle_checks();
}

// a STALL_END held back while the crossing stalls again, and a STALL_START
// held back past the end of its stall
void unit_merge_and_late(Bench& bench)
{
    bench.unit_minimum = 4;
    for (int c = 0; c < CROSSINGS; c++) {
        size_t before = bench.stall_log[c].size();
        uint64_t first = bench.now + 2;

        // stall of 10, START served at once, END withheld over a gap of 3
        // and a second stall of 6
        bench.script(c, false, 2);
        bench.script(c, true, 10);
        bench.script(c, false, 3);
        bench.script(c, true, 6);
        bench.script(c, false, 5);
        bench.run(2 + 10);
        bench.withhold[c] = 9;
        bench.run_scripts();
        const auto& log = bench.stall_log[c];
        CHECK_EQUAL(log.size() - before, size_t(2));
        if (log.size() - before == 2) {
            CHECK_EQUAL(log[before].payload, 4u);
            CHECK_EQUAL(log[before + 1].code, end_code(c));
            CHECK_EQUAL(log[before + 1].cycle, first + 19);
            CHECK_EQUAL(log[before + 1].payload, 19u);
        }

        // START withheld 7 cycles into a stall of 20
        before = log.size();
        first = bench.now + 2;
        bench.script(c, false, 2);
        bench.script(c, true, 20);
        bench.script(c, false, 4);
        bench.withhold[c] = 2 + 4 + 7;
        bench.run_scripts();
        CHECK_EQUAL(log.size() - before, size_t(2));
        if (log.size() - before == 2) {
            CHECK_EQUAL(log[before].cycle, first + 11);
            CHECK_EQUAL(log[before].payload, 11u);
            CHECK_EQUAL(log[before + 1].payload, 20u);
        }

        // a stall of 9 that ends before its START is served
        before = log.size();
        bench.script(c, false, 2);
        bench.script(c, true, 9);
        bench.script(c, false, 6);
        bench.withhold[c] = 2 + 9 + 1;
        bench.run_scripts();
        CHECK_EQUAL(log.size() - before, size_t(0));
    }
    bench.settle_checks();
}

// M written in mid-stall applies to the stall in progress
void unit_minimum_change(Bench& bench)
{
    bench.after_minimum_change = true;
    for (int c = 0; c < CROSSINGS; c++) {
        size_t before = bench.stall_log[c].size();
        bench.unit_minimum = 100;
        uint64_t first = bench.now + 2;
        bench.script(c, false, 2);
        bench.script(c, true, 60);
        bench.script(c, false, 3);
        bench.run(2 + 40);
        bench.unit_minimum = 30;
        bench.run_scripts();
        const auto& log = bench.stall_log[c];
        CHECK_EQUAL(log.size() - before, size_t(2));
        if (log.size() - before == 2) {
            CHECK_EQUAL(log[before].cycle, first + 40);
            CHECK_EQUAL(log[before].payload, 40u);
        }

        // raised above the count before the START is served: no event
        before = log.size();
        bench.unit_minimum = 10;
        bench.script(c, false, 2);
        bench.script(c, true, 30);
        bench.script(c, false, 3);
        bench.withhold[c] = 2 + 15;
        bench.run(2 + 14);
        bench.unit_minimum = 1000;
        bench.run_scripts();
        CHECK_EQUAL(log.size() - before, size_t(0));
    }
    bench.after_minimum_change = false;
    bench.settle_checks();
}

// the length count saturates at 0xFF_FFFF in a STALL_END and in a late
// STALL_START, and the next stall is measured from zero
void unit_saturation(Bench& bench)
{
    bench.unit_minimum = 32;
    const uint64_t length = (uint64_t(1) << 24) + 40;
    size_t before[2] = {bench.stall_log[2].size(), bench.stall_log[7].size()};
    bench.script(2, false, 2);
    bench.script(2, true, length);
    bench.script(2, false, 5);
    bench.script(2, true, 50);
    bench.script(2, false, 5);
    bench.script(7, false, 2);
    bench.script(7, true, length);
    bench.script(7, false, 70);
    bench.withhold[7] = length - 10;
    bench.run_scripts();
    const auto& own = bench.stall_log[2];
    const auto& late = bench.stall_log[7];
    CHECK_EQUAL(own.size() - before[0], size_t(4));
    if (own.size() - before[0] == 4) {
        CHECK_EQUAL(own[before[0]].payload, 32u);
        CHECK_EQUAL(own[before[0] + 1].payload, SATURATED);
        CHECK_EQUAL(own[before[0] + 2].payload, 32u);
        CHECK_EQUAL(own[before[0] + 3].payload, 50u);
    }
    CHECK_EQUAL(late.size() - before[1], size_t(2));
    if (late.size() - before[1] == 2) {
        CHECK_EQUAL(late[before[1]].code, start_code(7));
        CHECK_EQUAL(late[before[1]].payload, SATURATED);
        CHECK_EQUAL(late[before[1] + 1].payload, SATURATED);
    }
    bench.settle_checks();
}

// reset in mid-stall with every crossing in another state
void unit_reset(Bench& bench)
{
    bench.unit_minimum = 8;
    for (int round = 0; round < 200; round++) {
        for (int c = 0; c < CROSSINGS; c++) {
            bench.profiles[c] = {true, uint32_t(4 + c), uint32_t(2 + c % 5), 0.3};
            bench.serve_share[c] = c % 3 == 0 ? 0.3 : 1.0;
        }
        bench.run(20 + bench.random_below(60));
        bench.set_reset(true);
        bench.run(1 + bench.random_below(20));
        bench.set_reset(false);
        bench.run(bench.random_below(3));
    }

    // a stall through the reset is measured from its own first cycle
    bench.stop_random();
    for (double& share : bench.serve_share)
        share = 1.0;
    bench.run(40);
    size_t before[CROSSINGS];
    for (int c = 0; c < CROSSINGS; c++) {
        before[c] = bench.stall_log[c].size();
        bench.script(c, false, 2);
        bench.script(c, true, 40);
        bench.script(c, false, 3);
    }
    uint64_t first = bench.now + 2;
    bench.run(2 + 20);
    bench.set_reset(true);
    bench.run(6);
    bench.set_reset(false);
    bench.run_scripts();
    for (int c = 0; c < CROSSINGS; c++) {
        const auto& log = bench.stall_log[c];
        // START at count 8 before the reset, START again after it, END
        CHECK_EQUAL(log.size() - before[c], size_t(3));
        if (log.size() - before[c] != 3)
            continue;
        CHECK_EQUAL(log[before[c] + 1].code, start_code(c));
        CHECK_EQUAL(log[before[c] + 1].payload, uint32_t(log[before[c] + 1].cycle - first));
        CHECK_EQUAL(log[before[c] + 2].payload, 40u);
    }
    bench.settle_checks();
}

// power-up in mid-stall: defined from the first cycle without a stall
void unit_power_up(Bench& bench)
{
    bench.unit_minimum = 16;
    for (int c = 0; c < CROSSINGS; c++)
        bench.profiles[c] = {true, 20, 5, 0.3};
    bench.run(20000);
    bench.settle_checks();
}

// module in the system: entries read back from trace_unit

void check_rules(Bench& bench, Recording& recording)
{
    CHECK_EQUAL(bench.compare_presented(recording), 0);
    CHECK_EQUAL(recording.status & 0x8u, 0u);
    bench.settle_checks();
}

// stalls of 31, 32 and 33 cycles at the reset value of M, and of 1 cycle
// with M = 0, three cycles apart from crossing to crossing so that no
// request waits
void system_boundaries(Bench& bench)
{
    CHECK_EQUAL(bench.read(STALL_MINIMUM), MINIMUM_RESET);
    for (uint32_t minimum : {MINIMUM_RESET, 0u}) {
        bench.write(STALL_MINIMUM, minimum);
        bench.arm();
        uint64_t origin = bench.access_cycle + 1;
        std::vector<Entry> want;
        for (int64_t delta = -1; delta <= 1; delta++) {
            int64_t length = int64_t(minimum) + delta;
            if (length < 1)
                continue;
            uint64_t base = bench.now + 5;
            for (int c = 0; c < CROSSINGS; c++) {
                uint64_t first = base + 3 * uint64_t(c);
                bench.script_until(c, false, first);
                bench.script_until(c, true, first + uint64_t(length));
                bench.script_until(c, false, base + 3 * CROSSINGS + uint64_t(length) + 60);
                if (uint64_t(length) <= minimum)
                    continue;
                want.push_back({uint8_t(source_of(c)), start_code(c), uint32_t(first + minimum - origin), minimum, 0});
                want.push_back({uint8_t(source_of(c)), end_code(c), uint32_t(first + uint64_t(length) - origin),
                                uint32_t(length), 0});
            }
            bench.run_scripts();
        }
        std::stable_sort(want.begin(), want.end(), [](const Entry& a, const Entry& b) {
            return a.timestamp != b.timestamp ? a.timestamp < b.timestamp : a.source < b.source;
        });
        Recording recording = bench.finish();
        CHECK_EQUAL(recording.lost, 0u);
        CHECK_EQUAL(recording.entries.size(), want.size());
        int differ = 0;
        for (size_t i = 0; i < std::min(want.size(), recording.entries.size()); i++)
            if (!recording.entries[i].same(want[i]) && differ++ < 4)
                std::printf("FAIL %s: entry %zu is %s, expected %s\n", tally::counts().test.c_str(), i,
                            describe(recording.entries[i]).c_str(), describe(want[i]).c_str());
        CHECK_EQUAL(differ, 0);
        check_rules(bench, recording);
    }
    bench.write(STALL_MINIMUM, MINIMUM_RESET);
}

// a STALL_START in the cycle of cfg_done of ARM is not recorded, one in the
// next cycle has timestamp 0, and a recording can begin with a STALL_END
void system_arm(Bench& bench)
{
    bench.write(STALL_MINIMUM, 10);
    bench.run(8);

    // every trace access but a READ_DATA0 fetch ends in the cycle after it arrives
    uint64_t issue = bench.now;
    bench.write(TRACE_CONTROL, 0);
    CHECK_EQUAL(bench.access_cycle, issue + 1);

    uint64_t zero = bench.now;
    uint64_t request = bench.now + 40;
    uint64_t done = request + 1;
    bench.script_until(0, false, done - 10);
    bench.script_until(0, true, done + 20);
    bench.script_until(0, false, done + 60);
    bench.script_until(1, false, done + 1 - 10);
    bench.script_until(1, true, done + 21);
    bench.script_until(1, false, done + 60);
    bench.script_until(2, true, done + 50);
    bench.script_until(2, false, done + 60);
    bench.run(request - bench.now);
    bench.arm();
    CHECK_EQUAL(bench.access_cycle, done);
    bench.run_scripts();

    Recording recording = bench.finish();
    CHECK_EQUAL(recording.lost, 0u);
    CHECK_EQUAL(recording.entries.size(), size_t(4));
    if (recording.entries.size() == 4) {
        const auto& e = recording.entries;
        CHECK_EQUAL(e[0].code, start_code(1));
        CHECK_EQUAL(e[0].timestamp, 0u);
        CHECK_EQUAL(e[0].payload, 10u);
        CHECK_EQUAL(e[1].code, end_code(0));
        CHECK_EQUAL(e[1].timestamp, 19u);
        CHECK_EQUAL(e[1].payload, 30u);
        CHECK_EQUAL(e[2].code, end_code(1));
        CHECK_EQUAL(e[2].timestamp, 20u);
        CHECK_EQUAL(e[2].payload, 30u);
        CHECK_EQUAL(e[3].code, end_code(2));
        CHECK_EQUAL(e[3].timestamp, 49u);
        CHECK_EQUAL(e[3].payload, uint32_t(done + 50 - zero));
        CHECK(e[3].payload > e[3].timestamp + 10);
    }
    check_rules(bench, recording);
}

// shared sources with M = 0. Crossing 6 requests in every cycle from A to
// A + 57 (stalls of one cycle and gaps of one), and crossing 9 likewise from
// B, so that each holds its source while one source alone loses nothing.
void system_shared(Bench& bench)
{
    bench.write(STALL_MINIMUM, 0);
    bench.arm();
    uint64_t origin = bench.access_cycle + 1;
    uint64_t a = bench.now + 20;
    uint64_t b = a + 200;
    for (auto [c, from] : {std::pair<int, uint64_t>{6, a}, {9, b}}) {
        bench.script_until(c, false, from);
        for (int i = 0; i < 29; i++) {
            bench.script(c, true, 1);
            bench.script(c, false, 1);
        }
    }
    // 7: a STALL_START presented late, when 6 lets go at A + 58
    bench.script_until(7, false, a + 3);
    bench.script_until(7, true, a + 100);
    // 8: a stall that ends before its STALL_START is presented
    bench.script_until(8, false, a + 20);
    bench.script_until(8, true, a + 26);
    // 10: STALL_START at B - 5, its STALL_END held while 10 stalls again
    bench.script_until(10, false, b - 5);
    bench.script_until(10, true, b + 10);
    bench.script_until(10, false, b + 15);
    bench.script_until(10, true, b + 30);
    // 11: a stall behind 9 and 10 that raises nothing
    bench.script_until(11, false, b + 35);
    bench.script_until(11, true, b + 41);
    for (int c = 6; c < CROSSINGS; c++)
        bench.script_until(c, false, b + 200);
    bench.run_scripts();

    Recording recording = bench.finish();
    std::vector<Entry> of[CROSSINGS];
    for (const Entry& entry : recording.entries)
        for (int c = 6; c < CROSSINGS; c++)
            if (entry.code == start_code(c) || entry.code == end_code(c))
                of[c].push_back(entry);
    CHECK_EQUAL(of[6].size(), size_t(58));
    CHECK_EQUAL(of[9].size(), size_t(58));
    CHECK_EQUAL(of[7].size(), size_t(2));
    if (of[7].size() == 2) {
        CHECK_EQUAL(of[7][0].code, start_code(7));
        CHECK_EQUAL(of[7][0].timestamp, uint32_t(a + 58 - origin));
        CHECK_EQUAL(of[7][0].payload, 55u);
        CHECK_EQUAL(of[7][1].timestamp, uint32_t(a + 100 - origin));
        CHECK_EQUAL(of[7][1].payload, 97u);
    }
    CHECK_EQUAL(of[8].size(), size_t(0));
    CHECK_EQUAL(of[10].size(), size_t(2));
    if (of[10].size() == 2) {
        CHECK_EQUAL(of[10][0].timestamp, uint32_t(b - 5 - origin));
        CHECK_EQUAL(of[10][0].payload, 0u);
        CHECK_EQUAL(of[10][1].code, end_code(10));
        CHECK_EQUAL(of[10][1].timestamp, uint32_t(b + 58 - origin));
        CHECK_EQUAL(of[10][1].payload, 63u);
    }
    CHECK_EQUAL(of[11].size(), size_t(0));
    CHECK_EQUAL(recording.lost, 0u);
    check_rules(bench, recording);
    bench.write(STALL_MINIMUM, MINIMUM_RESET);
}

// six own sources start together with L = M + 1: five STALL_ENDs lost, OPEN
// follows them, and the next stalls are recorded whole
void system_loss(Bench& bench)
{
    bench.write(STALL_MINIMUM, 4);
    bench.arm();
    uint64_t origin = bench.access_cycle + 1;
    uint64_t first = bench.now + 3;
    for (int c = 0; c < OWN_SOURCES; c++) {
        bench.script(c, false, 3);
        bench.script(c, true, 5);
        bench.script(c, false, 60 + 10 * c);
        bench.script(c, true, 7);
        bench.script(c, false, 10);
    }
    bench.run_scripts();
    Recording recording = bench.finish();
    CHECK_EQUAL(recording.lost, 5u);
    std::vector<Entry> want;
    for (int c = 0; c < OWN_SOURCES; c++)
        want.push_back({uint8_t(8 + c), start_code(c), uint32_t(first + 4 - origin), 4, 0});
    want.push_back({8, end_code(0), uint32_t(first + 5 - origin), 5, 0});
    for (int c = 0; c < OWN_SOURCES; c++) {
        uint64_t second = first + 5 + 60 + 10 * c;
        want.push_back({uint8_t(8 + c), start_code(c), uint32_t(second + 4 - origin), 4, 0});
        want.push_back({uint8_t(8 + c), end_code(c), uint32_t(second + 7 - origin), 7, 0});
    }
    CHECK_EQUAL(recording.entries.size(), want.size());
    int differ = 0;
    for (size_t i = 0; i < std::min(want.size(), recording.entries.size()); i++)
        if (!recording.entries[i].same(want[i]) && differ++ < 4)
            std::printf("FAIL %s: entry %zu is %s, expected %s\n", tally::counts().test.c_str(), i,
                        describe(recording.entries[i]).c_str(), describe(want[i]).c_str());
    CHECK_EQUAL(differ, 0);
    check_rules(bench, recording);

    // with M = 0 and stalls of one cycle every own source presents in every
    // cycle, so STALL_STARTs are lost too and their STALL_ENDs stand alone
    bench.write(STALL_MINIMUM, 0);
    bench.arm();
    for (int c = 0; c < OWN_SOURCES; c++) {
        bench.script(c, false, 3);
        for (int i = 0; i < 40; i++) {
            bench.script(c, true, 1);
            bench.script(c, false, 1);
        }
    }
    bench.run_scripts();
    recording = bench.finish();
    CHECK(recording.lost > 100);
    int alone = 0;
    for (int c = 0; c < OWN_SOURCES; c++) {
        bool open = false;
        for (const Entry& entry : recording.entries) {
            if (entry.code == end_code(c) && !open)
                alone++;
            if (entry.code == start_code(c) || entry.code == end_code(c))
                open = entry.code == start_code(c);
        }
    }
    CHECK(alone > 0);
    check_rules(bench, recording);
    bench.write(STALL_MINIMUM, MINIMUM_RESET);
}

// random stalls on every crossing with DMA events, other events of the
// shared sources and level samples, over wrap markers
void system_random(Bench& bench)
{
    struct Setting {
        uint32_t minimum;
        uint32_t interval;
        double dma;
        uint64_t cycles;
    };
    const Setting settings[] = {
        {32, 0, 0.0004, 150000}, {25, 4096, 0.0008, 110000}, {64, 1024, 0.0004, 90000},
        {3, 0, 0.0005, 30000},   {0, 0, 0.0, 8000},          {7, 256, 0.01, 20000},
    };
    for (const Setting& setting : settings) {
        bench.write(STALL_MINIMUM, setting.minimum);
        bench.write(SAMPLE_INTERVAL, setting.interval);
        for (int c = 0; c < CROSSINGS; c++) {
            uint32_t mean = std::max<uint32_t>(setting.minimum, 4);
            bench.profiles[c] = {true, mean / 2 + 1 + uint32_t(c % 4) * mean / 2, 200 + 150 * uint32_t(c), 0.4};
        }
        bench.dma_rate = setting.dma;
        bench.other_rate = 0.002;
        bench.arm();
        bench.run(setting.cycles);
        Recording recording = bench.finish();
        uint64_t stalls = 0;
        size_t missing_starts = 0;
        for (const Entry& entry : bench.expected) {
            bool start = (entry.code & 0xF0) == 0x10 && entry.source >= 8 && entry.source <= 13;
            stalls += (entry.code & 0xE0) == 0x20 || (entry.code & 0xF0) == 0x10;
            if (start && setting.minimum >= 25 &&
                std::none_of(recording.entries.begin(), recording.entries.end(),
                             [&](const Entry& recorded) { return recorded.same(entry); }))
                missing_starts++;
        }
        std::printf("%s: M %u, %zu presented (%llu stall events), %zu recorded, %u lost\n",
                    tally::counts().test.c_str(), setting.minimum, bench.expected.size(),
                    (unsigned long long)stalls, recording.entries.size(), recording.lost);
        CHECK(recording.entries.size() > 100);
        CHECK_EQUAL(missing_starts, size_t(0));
        check_rules(bench, recording);
    }
    bench.write(SAMPLE_INTERVAL, 0);
    bench.write(STALL_MINIMUM, MINIMUM_RESET);
}

// a stall over a wrap marker ends with a payload larger than its timestamp
void system_wrap(Bench& bench)
{
    bench.write(STALL_MINIMUM, 20);
    bench.arm();
    uint64_t origin = bench.access_cycle + 1;
    uint64_t wrap = TIMESTAMP_MASK + 1;
    uint64_t first = origin + 3 * wrap - 1000;
    bench.script_until(4, false, first);
    bench.script_until(4, true, first + 3000);
    bench.script_until(4, false, first + 3100);
    bench.run_scripts();
    Recording recording = bench.finish();
    std::vector<Entry> ends, markers;
    for (const Entry& entry : recording.entries) {
        if (entry.code == end_code(4))
            ends.push_back(entry);
        if (entry.source == 0xFF && entry.code == 0xF0)
            markers.push_back(entry);
    }
    CHECK_EQUAL(ends.size(), size_t(1));
    if (ends.size() == 1) {
        CHECK_EQUAL(ends[0].payload, 3000u);
        CHECK_EQUAL(ends[0].timestamp, 2000u);
        CHECK(ends[0].payload > ends[0].timestamp);
    }
    uint64_t wraps = (bench.clear_cycle - 1 - origin) >> TIMESTAMP_BITS;
    CHECK_EQUAL(wraps, uint64_t(3));
    CHECK_EQUAL(uint64_t(markers.size()), wraps);
    bool counted = true;
    for (size_t i = 0; i < markers.size(); i++)
        counted &= markers[i].payload == i + 1 && markers[i].timestamp == 0;
    CHECK(counted);
    CHECK_EQUAL(recording.lost, 0u);
    check_rules(bench, recording);
    bench.write(STALL_MINIMUM, MINIMUM_RESET);
}

// STALL_MINIMUM written below the count of a stall in progress: the
// STALL_START comes in the cycle of cfg_done of the write
void system_minimum_write(Bench& bench)
{
    bench.after_minimum_change = true;
    bench.write(STALL_MINIMUM, 1000);
    uint64_t first = bench.now + 2;
    bench.script_until(3, false, first);
    bench.script_until(3, true, first + 400);
    bench.script_until(3, false, first + 500);
    bench.script_until(8, false, first + 10);
    bench.script_until(8, true, first + 400);
    bench.script_until(8, false, first + 500);
    bench.run(2 + 200);
    size_t before[2] = {bench.stall_log[3].size(), bench.stall_log[8].size()};
    bench.write(STALL_MINIMUM, 150);
    uint64_t done = bench.access_cycle;
    CHECK_EQUAL(bench.stall_log[3].size() - before[0], size_t(1));
    CHECK_EQUAL(bench.stall_log[8].size() - before[1], size_t(1));
    if (bench.stall_log[3].size() - before[0] == 1 && bench.stall_log[8].size() - before[1] == 1) {
        const Entry& own = bench.stall_log[3].back();
        const Entry& shared = bench.stall_log[8].back();
        CHECK_EQUAL(own.cycle, done);
        CHECK_EQUAL(own.payload, uint32_t(done - first));
        CHECK_EQUAL(shared.cycle, done);
        CHECK_EQUAL(shared.payload, uint32_t(done - first - 10));
    }
    bench.run_scripts();
    bench.quiesce();
    bench.settle_checks();
    bench.write(STALL_MINIMUM, MINIMUM_RESET);
}

// a sys reset in mid-stall, after the STALL_STARTs: each stall is measured
// from its own first cycle after the reset, which also returns M to 32.
// Crossing c stalls from F + 2c, so that no two requests meet on a source.
void system_reset(Bench& bench)
{
    bench.write(STALL_MINIMUM, 2);
    uint64_t first = bench.now + 2;
    for (int c = 0; c < CROSSINGS; c++) {
        bench.script_until(c, false, first + 2 * uint64_t(c));
        bench.script_until(c, true, first + 2 * uint64_t(c) + 200);
        bench.script_until(c, false, first + 300);
    }
    bench.run(2 + 25);
    size_t before[CROSSINGS];
    for (int c = 0; c < CROSSINGS; c++) {
        before[c] = bench.stall_log[c].size();
        CHECK_EQUAL(before[c] > 0 ? bench.stall_log[c].back().code : 0, start_code(c));
    }
    bench.set_reset(true);
    bench.run(3);
    bench.set_reset(false);
    CHECK_EQUAL(bench.dut->stall_minimum, MINIMUM_RESET);
    bench.write(STALL_MINIMUM, 100);
    bench.arm();
    uint64_t origin = bench.access_cycle + 1;
    bench.run_scripts();
    Recording recording = bench.finish();
    for (int c = 0; c < CROSSINGS; c++) {
        std::vector<Entry> own;
        for (const Entry& entry : recording.entries)
            if (entry.code == start_code(c) || entry.code == end_code(c))
                own.push_back(entry);
        CHECK_EQUAL(own.size(), size_t(2));
        if (own.size() != 2)
            continue;
        CHECK_EQUAL(own[0].code, start_code(c));
        CHECK_EQUAL(own[0].payload, 100u);
        CHECK_EQUAL(own[0].timestamp, uint32_t(first + 2 * uint64_t(c) + 100 - origin));
        CHECK_EQUAL(own[1].payload, 200u);
    }
    CHECK_EQUAL(recording.lost, 0u);
    check_rules(bench, recording);
}

}
int main(int argc, char** argv)
{
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument.rfind("--seed=", 0) == 0)
            seed = uint32_t(std::stoul(argument.substr(7)));
        else if (argument.rfind("--plant=", 0) == 0)
            plant = std::stoi(argument.substr(8));
    }
    std::printf("trace_stalls: seed %u, timestamp %d bits, plant %d\n", seed, TIMESTAMP_BITS, plant);

    struct Case {
        const char* name;
        bool system;
        void (*body)(Bench&);
        bool power_up_stalled;
    };
    const Case cases[] = {
        {"unit random own", false, unit_random_own, false},
        {"unit random waits", false, unit_random_waits, false},
        {"unit boundaries", false, unit_boundaries, false},
        {"unit merge and late", false, unit_merge_and_late, false},
        {"unit minimum change", false, unit_minimum_change, false},
        {"unit saturation", false, unit_saturation, false},
        {"unit reset", false, unit_reset, false},
        {"unit power up", false, unit_power_up, true},
        {"system boundaries", true, system_boundaries, false},
        {"system arm", true, system_arm, false},
        {"system shared", true, system_shared, false},
        {"system loss", true, system_loss, false},
        {"system random", true, system_random, false},
        {"system wrap", true, system_wrap, false},
        {"system minimum write", true, system_minimum_write, false},
        {"system reset", true, system_reset, false},
    };
    int index = 0;
    for (const Case& item : cases) {
        auto begin = std::chrono::steady_clock::now();
        tally::run(item.name, [&] {
            Bench bench(seed * 100 + uint32_t(index), item.system, plant, item.power_up_stalled);
            item.body(bench);
            double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
            std::printf("%s: %llu cycles, %llu stall events, %.1f s\n", item.name, (unsigned long long)bench.now,
                        (unsigned long long)bench.events, seconds);
        });
        index++;
    }
    return tally::finish();
}
