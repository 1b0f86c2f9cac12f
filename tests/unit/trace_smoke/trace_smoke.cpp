#include "Vtrace_unit.h"
#include "tally.hpp"
#include "verilated.h"

#include <algorithm>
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
#define TIMESTAMP_BITS 32
#endif

namespace {

constexpr int SOURCES = 16;
constexpr int LEVELS = 8;
constexpr int SLOTS = SOURCES + LEVELS + 2;
constexpr int WRAP_SLOT = SOURCES + LEVELS;
constexpr int FORCE_SLOT = SOURCES + LEVELS + 1;
constexpr int DEPTH = 4096;
constexpr uint64_t TIMESTAMP_MASK = (uint64_t(1) << TIMESTAMP_BITS) - 1;

enum Offset : uint16_t {
    TRACE_CONTROL = 0x00,
    TRACE_STATUS = 0x04,
    TRIGGER_CODE = 0x08,
    TRIGGER_MASK = 0x0C,
    PRETRIGGER_DEPTH = 0x10,
    SAMPLE_INTERVAL = 0x14,
    TRIGGER_HOLD = 0x18,
    LOST_EVENTS = 0x1C,
    ENTRY_COUNT = 0x20,
    TRIGGER_INDEX = 0x24,
    READ_INDEX = 0x28,
    READ_DATA0 = 0x2C,
    READ_DATA1 = 0x30,
    READ_DATA2 = 0x34,
    STALL_MINIMUM = 0x38,
};

constexpr uint32_t STALL_MINIMUM_RESET = 32;

constexpr uint32_t ARM = 1u << 0;
constexpr uint32_t FORCE = 1u << 1;
constexpr uint32_t CLEAR = 1u << 2;
constexpr uint32_t MATCH_ENABLE = 1u << 8;

struct Stimulus {
    uint32_t valid = 0;
    uint8_t code[SOURCES] = {};
    uint32_t payload[SOURCES] = {};
    uint16_t level[LEVELS] = {};
};

struct Entry {
    uint8_t source = 0;
    uint32_t timestamp = 0;
    uint8_t code = 0;
    uint32_t payload = 0;

    bool operator==(const Entry& other) const
    {
        return source == other.source && timestamp == other.timestamp && code == other.code &&
               payload == other.payload;
    }
};

struct Item {
    int slot;
    Entry entry;
};

struct Write {
    uint16_t offset;
    uint32_t data;
};

uint8_t slot_source(int slot)
{
    if (slot < SOURCES)
        return uint8_t(slot);
    if (slot < SOURCES + LEVELS)
        return uint8_t(0x80 + slot - SOURCES);
    return 0xFF;
}

// cycle model of the recording rules, built on one queue in arrival order
// rather than on the slots and bundles of the RTL
class Reference {
public:
    void reset() { *this = Reference(); }

    void clock(const Stimulus& stimulus, const std::optional<Write>& write)
    {
        bool finish = false;

        // entry written
        if (write_register && recording) {
            const Entry& entry = write_register->entry;
            bool host = entry.source == 0xFF && entry.code == 0xF1;
            bool hit = !triggered && (host || (match_enable && matches(entry)));
            written.push_back(entry);
            if (hit) {
                triggered_next = true;
                trigger_position = int(written.size()) - 1;
                post_remaining = DEPTH - 1 - int(pretrigger_depth);
                finish = post_remaining == 0;
            } else if (triggered) {
                finish = post_remaining == 1;
                post_remaining--;
            }
        }

        // queue: one served, then this cycle's captures in slot order
        std::optional<Item> served;
        if (!queue.empty()) {
            served = queue.front();
            queue.pop_front();
            busy[served->slot] = false;
        }
        if (recording)
            for (const Item& item : captured) {
                if (busy[item.slot]) {
                    lost++;
                } else {
                    busy[item.slot] = true;
                    queue.push_back(item);
                }
            }
        write_register = served;

        // offers
        std::vector<Item> offers;
        if (recording && !arm_command) {
            for (int i = 0; i < SOURCES; i++)
                if (stimulus.valid >> i & 1)
                    offers.push_back({i, {slot_source(i), timestamp, stimulus.code[i], stimulus.payload[i] & 0xFFFFFF}});
            if (sample_interval != 0 && sample_count == 0)
                for (int j = 0; j < LEVELS; j++)
                    offers.push_back({SOURCES + j, {slot_source(SOURCES + j), timestamp, 0x40, stimulus.level[j]}});
            if (timestamp == 0 && epoch != 0)
                offers.push_back({WRAP_SLOT, {0xFF, timestamp, 0xF0, epoch}});
            if (force_pulse)
                offers.push_back({FORCE_SLOT, {0xFF, timestamp, 0xF1, 0}});
        }
        captured = offers;

        // time base
        if (recording) {
            if (sample_interval != 0)
                sample_count = sample_count == 0 ? sample_interval - 1 : sample_count - 1;
            if (timestamp == TIMESTAMP_MASK)
                epoch = (epoch + 1) & 0xFFFFFF;
            timestamp = uint32_t((timestamp + 1) & TIMESTAMP_MASK);
        }

        // recording state and trigger output
        triggered = triggered_next;
        if (clear_command || finish)
            recording = false;
        if (finish)
            done = true;
        if (arm_command || clear_command) {
            pin = false;
            hold_count = 0;
        } else if (finish) {
            pin = true;
            hold_count = trigger_hold;
        } else if (hold_count != 0) {
            hold_count--;
            if (hold_count == 0)
                pin = false;
        }
        if (arm_command)
            arm();

        // register writes, commands a cycle later
        force_pulse = force_command;
        arm_command = clear_command = force_command = false;
        if (write)
            apply(*write);
    }

    bool refused(const Write& write) const
    {
        bool configuration = write.offset == PRETRIGGER_DEPTH || write.offset == SAMPLE_INTERVAL ||
                             write.offset == TRIGGER_HOLD || write.offset == STALL_MINIMUM;
        bool writable = write.offset == TRACE_CONTROL || write.offset == TRIGGER_CODE ||
                        write.offset == TRIGGER_MASK || write.offset == READ_INDEX || configuration;
        return !writable || (configuration && recording);
    }

    uint32_t status() const
    {
        return uint32_t(recording) | uint32_t(triggered) << 1 | uint32_t(done) << 2 |
               uint32_t(written.size() > DEPTH) << 3 | uint32_t(pin) << 4;
    }

    size_t entry_count() const { return std::min<size_t>(written.size(), DEPTH); }

    std::vector<Entry> buffer() const
    {
        return std::vector<Entry>(written.end() - long(entry_count()), written.end());
    }

    uint32_t trigger_index() const
    {
        return triggered ? uint32_t(trigger_position - long(written.size() - entry_count())) : 0;
    }

    bool recording = false;
    bool triggered = false;
    bool done = false;
    bool pin = false;
    uint32_t stall_minimum = STALL_MINIMUM_RESET;
    uint64_t lost = 0;
    std::vector<Entry> written;

private:
    bool matches(const Entry& entry) const
    {
        uint32_t value = uint32_t(entry.source) << 8 | entry.code;
        return ((value ^ trigger_value) & trigger_mask) == 0;
    }

    void arm()
    {
        recording = true;
        triggered = triggered_next = false;
        done = false;
        written.clear();
        queue.clear();
        std::fill(std::begin(busy), std::end(busy), false);
        captured.clear();
        write_register.reset();
        lost = 0;
        timestamp = 0;
        epoch = 0;
        sample_count = 0;
        post_remaining = 0;
    }

    void apply(const Write& write)
    {
        if (refused(write))
            return;
        switch (write.offset) {
        case TRACE_CONTROL:
            arm_command = write.data & ARM;
            force_command = write.data & FORCE;
            clear_command = (write.data & CLEAR) && !(write.data & ARM);
            match_enable = write.data & MATCH_ENABLE;
            break;
        case TRIGGER_CODE: trigger_value = write.data & 0xFFFF; break;
        case TRIGGER_MASK: trigger_mask = write.data & 0xFFFF; break;
        case PRETRIGGER_DEPTH: pretrigger_depth = write.data & 0xFFF; break;
        case SAMPLE_INTERVAL: sample_interval = write.data & 0xFFFFFF; break;
        case TRIGGER_HOLD: trigger_hold = write.data & 0xFFFFFF; break;
        case STALL_MINIMUM: stall_minimum = write.data & 0xFFFF; break;
        default: break;
        }
    }

    bool triggered_next = false;
    bool match_enable = false;
    uint32_t trigger_value = 0;
    uint32_t trigger_mask = 0;
    uint32_t pretrigger_depth = 0;
    uint32_t sample_interval = 0;
    uint32_t trigger_hold = 0;
    bool arm_command = false;
    bool force_command = false;
    bool clear_command = false;
    bool force_pulse = false;
    uint32_t timestamp = 0;
    uint32_t epoch = 0;
    uint32_t sample_count = 0;
    uint32_t hold_count = 0;
    int post_remaining = 0;
    long trigger_position = 0;
    std::vector<Item> captured;
    std::deque<Item> queue;
    bool busy[SLOTS] = {};
    std::optional<Item> write_register;
};

template <size_t N>
void set_field(VlWide<N>& wide, int lsb, int width, uint32_t value)
{
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit % 32);
        if (value >> b & 1)
            wide[bit / 32] |= mask;
        else
            wide[bit / 32] &= ~mask;
    }
}

struct Traffic {
    double rate = 0.0;
    bool burst = false;
    int avoid_source = -1;
    int avoid_code = -1;
    int inject_source = -1;
    int inject_code = -1;
    uint64_t inject_cycle = 0;
    uint64_t inject_length = 1;
};

class Bench {
public:
    explicit Bench(uint32_t seed) : random(seed)
    {
        context->randReset(2);
        dut = std::make_unique<Vtrace_unit>(context.get());
        dut->rst_sys_n = 0;
        dut->clk_sys = 0;
        dut->eval();
        for (int i = 0; i < 4; i++)
            tick();
        dut->rst_sys_n = 1;
        for (int i = 0; i < 4; i++)
            tick();
    }

    void tick()
    {
        Stimulus stimulus = next_stimulus();
        dut->event_valid = uint16_t(stimulus.valid);
        for (int i = 0; i < SOURCES; i++) {
            set_field(dut->event_code, i * 8, 8, stimulus.code[i]);
            set_field(dut->event_payload, i * 24, 24, stimulus.payload[i]);
        }
        for (int j = 0; j < LEVELS; j++)
            set_field(dut->level_value, j * 16, 16, stimulus.level[j]);

        std::optional<Write> accepted;
        if (dut->cfg_valid && dut->rst_sys_n && !access_accepted) {
            access_accepted = true;
            if (dut->cfg_write)
                accepted = Write{dut->cfg_addr, dut->cfg_wdata};
        }

        dut->clk_sys = 0;
        dut->eval();
        if (dut->rst_sys_n)
            reference.clock(stimulus, accepted);
        else
            reference.reset();
        dut->clk_sys = 1;
        dut->eval();
        cycle++;

        if (bool(dut->trace_trigger) != reference.pin && pin_mismatches++ < 4)
            std::printf("FAIL %s: trace_trigger %d at cycle %llu, expected %d\n", tally::counts().test.c_str(),
                        int(dut->trace_trigger), (unsigned long long)cycle, int(reference.pin));
        if (dut->stall_minimum != reference.stall_minimum && pin_mismatches++ < 4)
            std::printf("FAIL %s: stall_minimum %u at cycle %llu, expected %u\n", tally::counts().test.c_str(),
                        unsigned(dut->stall_minimum), (unsigned long long)cycle, reference.stall_minimum);
    }

    void run(uint64_t cycles)
    {
        for (uint64_t i = 0; i < cycles; i++)
            tick();
    }

    // one access as the interconnect presents it: valid held until the
    // cycle after cfg_done, then a random gap
    void present(bool write, uint16_t offset, uint32_t data)
    {
        dut->cfg_valid = 1;
        dut->cfg_write = write;
        dut->cfg_addr = offset;
        dut->cfg_wdata = data;
        access_accepted = false;
    }

    uint32_t complete(bool* error)
    {
        int waited = 0;
        do {
            tick();
            if (++waited > 4096)
                throw std::runtime_error("register access timed out");
        } while (!dut->cfg_done);
        uint32_t value = dut->cfg_rdata;
        *error = dut->cfg_error;
        tick();
        dut->cfg_valid = 0;
        run(random() % 3);
        return value;
    }

    uint32_t access(bool write, uint16_t offset, uint32_t data, bool* error)
    {
        present(write, offset, data);
        return complete(error);
    }

    uint32_t read(uint16_t offset)
    {
        bool error = false;
        uint32_t value = access(false, offset, 0, &error);
        if (error)
            tally::record(false, __FILE__, __LINE__, "read of 0x" + hex(offset) + " ended with an error");
        return value;
    }

    void write(uint16_t offset, uint32_t data)
    {
        bool error = false;
        access(true, offset, data, &error);
        bool expected = reference_refused;
        if (error != expected)
            tally::record(false, __FILE__, __LINE__,
                          "write of 0x" + hex(offset) + (error ? " refused" : " taken"));
    }

    // a write whose response the reference predicts at acceptance
    void checked_write(uint16_t offset, uint32_t data)
    {
        reference_refused = reference.refused({offset, data});
        write(offset, data);
        reference_refused = false;
    }

    bool wait_for_done(uint64_t limit)
    {
        for (uint64_t i = 0; i < limit; i++) {
            if (reference.done && !reference.recording)
                return true;
            tick();
        }
        return reference.done;
    }

    // compare every readable figure and every entry with the reference
    void check_trace()
    {
        run(8);
        CHECK_EQUAL(read(TRACE_STATUS), reference.status());
        CHECK_EQUAL(read(ENTRY_COUNT), uint32_t(reference.entry_count()));
        CHECK_EQUAL(read(TRIGGER_INDEX), reference.trigger_index());
        CHECK_EQUAL(read(LOST_EVENTS), uint32_t(std::min<uint64_t>(reference.lost, 0xFFFFFFFFu)));

        std::vector<Entry> expected = reference.buffer();
        checked_write(READ_INDEX, 0);
        int mismatches = 0;
        for (size_t i = 0; i < expected.size(); i++) {
            Entry actual;
            uint32_t word0 = read(READ_DATA0);
            actual.code = uint8_t(word0 >> 24);
            actual.payload = word0 & 0xFFFFFF;
            actual.timestamp = read(READ_DATA1);
            actual.source = uint8_t(read(READ_DATA2));
            if (!(actual == expected[i]) && mismatches++ < 4)
                std::printf("FAIL %s: entry %zu is %02x %08x %02x %06x, expected %02x %08x %02x %06x\n",
                            tally::counts().test.c_str(), i, actual.source, actual.timestamp, actual.code,
                            actual.payload, expected[i].source, expected[i].timestamp, expected[i].code,
                            expected[i].payload);
        }
        CHECK_EQUAL(mismatches, 0);
        CHECK_EQUAL(read(READ_INDEX), uint32_t(expected.size() % DEPTH));
        CHECK_EQUAL(pin_mismatches, 0);
        pin_mismatches = 0;
        std::printf("%s: %zu entries, trigger index %u, %llu lost, %llu written since arm\n",
                    tally::counts().test.c_str(), expected.size(), reference.trigger_index(),
                    (unsigned long long)reference.lost, (unsigned long long)reference.written.size());
    }

    void set_reset(bool asserted)
    {
        dut->rst_sys_n = !asserted;
        dut->eval();
        if (asserted)
            access_accepted = false;
    }

    static std::string hex(uint32_t value)
    {
        char text[16];
        std::snprintf(text, sizeof text, "%x", value);
        return text;
    }

    Traffic traffic;
    Reference reference;
    uint64_t cycle = 0;
    int pin_mismatches = 0;
    std::mt19937 random;

private:
    Stimulus next_stimulus()
    {
        static const uint8_t codes[] = {0x01, 0x02, 0x03, 0x04, 0x05, 0x10, 0x16, 0x1B, 0x20,
                                        0x26, 0x2B, 0x30, 0x31, 0x38, 0x39, 0x3A, 0x3B};
        Stimulus stimulus;
        std::uniform_real_distribution<double> chance(0.0, 1.0);
        for (int i = 0; i < SOURCES; i++) {
            bool fire = traffic.burst || chance(random) < traffic.rate;
            stimulus.code[i] = codes[random() % sizeof codes];
            stimulus.payload[i] = random() & 0xFFFFFF;
            if (i == traffic.avoid_source && stimulus.code[i] == traffic.avoid_code)
                stimulus.code[i] = 0x01;
            if (i == traffic.inject_source && cycle >= traffic.inject_cycle &&
                cycle < traffic.inject_cycle + traffic.inject_length) {
                fire = true;
                stimulus.code[i] = uint8_t(traffic.inject_code);
            }
            if (fire)
                stimulus.valid |= 1u << i;
        }
        for (int j = 0; j < LEVELS; j++)
            stimulus.level[j] = uint16_t(random());
        return stimulus;
    }

    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vtrace_unit> dut;
    bool access_accepted = false;
    bool reference_refused = false;
};

void configure(Bench& bench, uint32_t code, uint32_t mask, uint32_t depth, uint32_t interval, uint32_t hold)
{
    bench.checked_write(TRIGGER_CODE, code);
    bench.checked_write(TRIGGER_MASK, mask);
    bench.checked_write(PRETRIGGER_DEPTH, depth);
    bench.checked_write(SAMPLE_INTERVAL, interval);
    bench.checked_write(TRIGGER_HOLD, hold);
}

void match_trigger(Bench& bench)
{
    configure(bench, 0x0503, 0xFFFF, 1000, 97, 40);
    bench.traffic = {};
    bench.traffic.rate = 0.04;
    bench.traffic.avoid_source = 5;
    bench.traffic.avoid_code = 0x03;
    bench.checked_write(TRACE_CONTROL, ARM | MATCH_ENABLE);
    bench.traffic.inject_source = 5;
    bench.traffic.inject_code = 0x03;
    bench.traffic.inject_cycle = bench.cycle + 6000;
    bench.traffic.inject_length = 20;
    CHECK(bench.wait_for_done(40000));
    bench.run(100);
    CHECK(!bench.reference.pin);
    bench.check_trace();
}

void command_trigger(Bench& bench)
{
    configure(bench, 0, 0, 4095, 0, 0);
    bench.traffic = {};
    bench.traffic.rate = 0.1;
    bench.checked_write(TRACE_CONTROL, ARM);
    bench.run(5000);
    bench.checked_write(TRACE_CONTROL, FORCE);
    CHECK(bench.wait_for_done(100));
    bench.run(500);
    CHECK(bench.reference.pin);
    bench.check_trace();
    bench.checked_write(TRACE_CONTROL, CLEAR);
    bench.run(10);
    CHECK(!bench.reference.pin);
    CHECK_EQUAL(bench.read(TRACE_STATUS), bench.reference.status());
}

void early_trigger(Bench& bench)
{
    configure(bench, 0x0010, 0x00F0, 2000, 0, 1);
    bench.traffic = {};
    bench.traffic.rate = 0.02;
    bench.traffic.avoid_source = -1;
    bench.checked_write(TRACE_CONTROL, ARM | MATCH_ENABLE);
    CHECK(bench.wait_for_done(200000));
    bench.check_trace();
    CHECK(bench.reference.entry_count() < DEPTH);
}

void immediate_trigger(Bench& bench)
{
    configure(bench, 0, 0, 0, 13, 7);
    bench.traffic = {};
    bench.traffic.rate = 0.15;
    bench.checked_write(TRACE_CONTROL, ARM | FORCE);
    CHECK(bench.wait_for_done(100000));
    bench.check_trace();
    CHECK_EQUAL(bench.reference.trigger_index(), 0u);
}

void lost_burst(Bench& bench)
{
    configure(bench, 0, 0, 2048, 3, 5);
    bench.traffic = {};
    bench.traffic.rate = 0.01;
    bench.checked_write(TRACE_CONTROL, ARM);
    bench.run(300);
    bench.traffic.burst = true;
    bench.run(40);
    bench.traffic.burst = false;
    bench.checked_write(SAMPLE_INTERVAL, 0);
    bench.run(500);
    bench.checked_write(TRACE_CONTROL, FORCE);
    CHECK(bench.wait_for_done(100000));
    CHECK(bench.reference.lost > 500);
    bench.check_trace();
}

void single_source(Bench& bench)
{
    // one source alone in every cycle must lose nothing
    configure(bench, 0x0921, 0xFFFF, 3095, 0, 3);
    bench.traffic = {};
    bench.traffic.inject_source = 9;
    bench.traffic.inject_code = 0x21;
    bench.checked_write(TRACE_CONTROL, ARM | MATCH_ENABLE);
    for (int i = 0; i < 3000 && !bench.reference.done; i++) {
        bench.traffic.inject_cycle = bench.cycle;
        bench.tick();
    }
    bench.traffic = {};
    CHECK(bench.reference.done);
    CHECK_EQUAL(bench.reference.lost, uint64_t(0));
    bench.check_trace();
}

void long_sparse(Bench& bench)
{
    configure(bench, 0, 0, 4095, 4001, 2);
    bench.traffic = {};
    bench.traffic.rate = 0.0004;
    bench.checked_write(TRACE_CONTROL, ARM);
    bench.run(150000);
    bench.checked_write(TRACE_CONTROL, FORCE);
    CHECK(bench.wait_for_done(100));
    bench.check_trace();
    size_t markers = 0;
    for (const Entry& entry : bench.reference.written)
        markers += entry.code == 0xF0;
    CHECK_EQUAL(markers, size_t(150000 >> TIMESTAMP_BITS));
}

void clear_and_refusals(Bench& bench)
{
    configure(bench, 0x0000, 0xFFFF, 300, 50, 0);
    CHECK_EQUAL(bench.read(STALL_MINIMUM), STALL_MINIMUM_RESET);
    bench.checked_write(STALL_MINIMUM, 0xFFFF1234);
    CHECK_EQUAL(bench.read(STALL_MINIMUM), 0x1234u);
    bench.traffic = {};
    bench.traffic.rate = 0.05;
    bench.checked_write(TRACE_CONTROL, ARM);
    bench.run(700);

    bench.checked_write(PRETRIGGER_DEPTH, 12);
    bench.checked_write(SAMPLE_INTERVAL, 5);
    bench.checked_write(TRIGGER_HOLD, 9);
    bench.checked_write(STALL_MINIMUM, 7);
    bench.checked_write(TRACE_STATUS, 1);
    bench.checked_write(ENTRY_COUNT, 1);
    bench.checked_write(READ_DATA0, 1);
    CHECK_EQUAL(bench.read(PRETRIGGER_DEPTH), 300u);
    CHECK_EQUAL(bench.read(SAMPLE_INTERVAL), 50u);
    CHECK_EQUAL(bench.read(STALL_MINIMUM), 0x1234u);
    bool error = false;
    CHECK_EQUAL(bench.access(false, 0x003C, 0, &error), 0u);
    CHECK(error);
    bench.access(true, 0xFFFC, 1, &error);
    CHECK(error);

    bench.checked_write(TRACE_CONTROL, CLEAR);
    bench.run(200);
    CHECK(!bench.reference.recording);
    CHECK(!bench.reference.done);
    bench.check_trace();
}

void reset_in_recording(Bench& bench)
{
    configure(bench, 0x0503, 0xFFFF, 1000, 97, 40);
    bench.traffic = {};
    bench.traffic.rate = 0.04;
    bench.checked_write(TRACE_CONTROL, ARM | MATCH_ENABLE);
    bench.run(3000);

    // status read presented during the reset and held across its end
    bench.set_reset(true);
    bench.run(3);
    bench.present(false, TRACE_STATUS, 0);
    bench.run(3);
    bench.set_reset(false);
    bool error = false;
    uint32_t status = bench.complete(&error);
    CHECK(!error);
    CHECK_EQUAL(status, 0u);
    CHECK(!bench.reference.recording);

    // access in the first cycle after the reset ends
    bench.set_reset(true);
    bench.run(3);
    bench.set_reset(false);
    uint32_t count = bench.access(false, ENTRY_COUNT, 0, &error);
    CHECK(!error);
    CHECK_EQUAL(count, 0u);
    CHECK_EQUAL(bench.read(PRETRIGGER_DEPTH), 0u);
    CHECK_EQUAL(bench.read(TRACE_CONTROL), 0u);
    CHECK_EQUAL(bench.read(STALL_MINIMUM), STALL_MINIMUM_RESET);

    // a full recording after the reset
    bench.traffic.avoid_source = 5;
    bench.traffic.avoid_code = 0x03;
    configure(bench, 0x0503, 0xFFFF, 1000, 97, 40);
    bench.checked_write(TRACE_CONTROL, ARM | MATCH_ENABLE);
    bench.traffic.inject_source = 5;
    bench.traffic.inject_code = 0x03;
    bench.traffic.inject_cycle = bench.cycle + 6000;
    bench.traffic.inject_length = 20;
    CHECK(bench.wait_for_done(40000));
    bench.check_trace();
}

}

int main(int argc, char** argv)
{
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++)
        if (std::strncmp(argv[i], "--seed=", 7) == 0)
            seed = uint32_t(std::strtoul(argv[i] + 7, nullptr, 0));
    std::printf("trace_smoke: seed %u, timestamp %d bits\n", seed, TIMESTAMP_BITS);

    Bench bench(seed);
    tally::run("match trigger", [&] { match_trigger(bench); });
    tally::run("command trigger", [&] { command_trigger(bench); });
    tally::run("early trigger", [&] { early_trigger(bench); });
    tally::run("immediate trigger", [&] { immediate_trigger(bench); });
    tally::run("lost burst", [&] { lost_burst(bench); });
    tally::run("single source", [&] { single_source(bench); });
    tally::run("long sparse", [&] { long_sparse(bench); });
    tally::run("clear and refusals", [&] { clear_and_refusals(bench); });
    tally::run("reset in recording", [&] { reset_in_recording(bench); });
    return tally::finish();
}
