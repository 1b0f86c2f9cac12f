#include "Vhost_unit.h"
#include "verilated.h"

#include "clocks.hpp"
#include "host_driver.hpp"
#include "tally.hpp"
#include "usb_fifo_device.hpp"

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

static constexpr int blocks = 6;
static const uint32_t block_base[blocks] = {0x00000000, 0x00010000, 0x00020000, 0x00030000, 0x00040000, 0x00100000};
static const uint32_t block_size[blocks] = {0x100, 0x800, 0x100, 0x100, 0x10000, 0x2000};
static constexpr int trace_block = 4;
static constexpr uint32_t silent_offset = 0x8000;
static constexpr uint32_t refusing_offset = 0x04;
static constexpr int reset_cycles = 64;
static constexpr int timeout_cycles = 4096;

// faults planted in the bench itself, each of which one check must catch
struct Plants {
    bool swap_bytes = false;   // the sink takes stream words with their bytes reversed
    bool register_data = false; // a responder returns a read value off by one
    bool slow_timeout = false; // the silent slave is expected to time out after 2048 cycles
    bool reset_leak = false;   // a word is counted as moved while the sys domain is in reset
    bool opcode = false;       // expect no reply to an unknown opcode
    bool usb_leak = false;     // a usb byte is counted as moved while the usb domain is in reset
    bool double_select = false; // every open request is counted twice
};

static uint32_t initial_value(int block, uint32_t offset)
{
    uint64_t value = (uint64_t(block) << 32 | offset) * 0x9E3779B97F4A7C15ull;
    return uint32_t(value >> 29);
}

class HostBench : public Runner {
public:
    HostBench(uint32_t seed, double usb_stall, const Plants& plants)
        : clocks_(seed, 100), usb_(seed * 7 + 1, usb_stall), host(usb_, *this), random_(seed), plants_(plants)
    {
        context_.randReset(2);
        context_.randSeed(int(seed));
        top_.reset(new Vhost_unit{&context_});
        usb_clock_ = clocks_.add("usb", 60.0);
        sys_clock_ = clocks_.add("sys", 62.5);
        Vhost_unit& top = *top_;
        top.rst_usb_n = 0;
        top.rst_sys_n = 0;
        top.usb_rxf_n = 1;
        top.usb_txe_n = 1;
        top.cfg_done = 0;
        top.cfg_error = 0;
        top.host_wr_ready = 0;
        top.host_rd_valid = 0;
        top.eval();
        host.timeout_us = 400;
    }

    ~HostBench() override { top_->final(); }

    Vhost_unit& top() { return *top_; }
    UsbFifoDevice& usb() { return usb_; }
    double now_us() const { return clocks_.now_ps() * 1e-6; }
    uint64_t sys_cycles() const { return clocks_.clock(sys_clock_).rising_edges; }

    bool run_until(const std::function<bool()>& done, double timeout_us) override
    {
        double limit = now_us() + timeout_us;
        while (!done()) {
            if (now_us() > limit)
                return false;
            tick();
        }
        return true;
    }

    void run_us(double span_us) { run_until([] { return false; }, span_us); }

    void run_sys_cycles(uint64_t count)
    {
        uint64_t end = sys_cycles() + count;
        run_until([&] { return sys_cycles() >= end; }, 1e6);
    }

    // a domain reset of 64 cycles, asserted and released right after an edge of its own clock
    void reset_usb(std::function<void()> on_release) { usb_reset_left_ = reset_cycles; usb_release_ = on_release; }
    void reset_sys(std::function<void()> on_release) { sys_reset_left_ = reset_cycles; sys_release_ = on_release; }
    bool in_reset() const { return usb_reset_left_ > 0 || sys_reset_left_ > 0 || !top_->rst_usb_n || !top_->rst_sys_n; }

    // register responders
    std::map<uint32_t, uint32_t> registers[blocks];
    struct Access {
        int block;
        bool write;
        uint32_t offset;
        uint32_t data;
    };
    std::vector<Access> accesses;
    uint64_t last_valid_cycles[blocks] = {};
    uint64_t protocol_faults = 0;
    uint64_t reset_faults = 0;

    // channel 7 stream ends
    std::vector<uint64_t> sink;
    std::deque<uint64_t> source;
    double sink_stall = 0.3;
    double source_gap = 0.3;
    bool reply_seen_with_sink_words = false;
    size_t sink_words_at_reply = 0;

    uint32_t read_value(int block, uint32_t offset)
    {
        auto found = registers[block].find(offset);
        return found != registers[block].end() ? found->second : initial_value(block, offset);
    }

private:
    struct Responder {
        bool busy = false;
        int left = 0;
        bool done_now = false;
        bool ending = false;
        bool write = false;
        uint32_t offset = 0;
        uint32_t data = 0;
        uint64_t valid_since = 0;
        bool was_valid = false;
    };

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }

    UsbPins sample_usb() const
    {
        const Vhost_unit& top = *top_;
        UsbPins pins;
        pins.d_out = top.usb_d_out;
        pins.d_oe = top.usb_d_oe != 0;
        pins.rd_n = top.usb_rd_n;
        pins.wr_n = top.usb_wr_n;
        pins.oe_n = top.usb_oe_n;
        return pins;
    }

    void tick()
    {
        clocks_.advance(toggled_);
        Vhost_unit& top = *top_;
        bool usb_rise = false, sys_rise = false;
        for (int index : toggled_) {
            if (index == usb_clock_ && clocks_.clock(index).level)
                usb_rise = true;
            if (index == sys_clock_ && clocks_.clock(index).level)
                sys_rise = true;
        }
        if (clocks_.now_ps() > 1e6 && !power_up_done_) {
            power_up_done_ = true;
            top.rst_usb_n = 1;
            top.rst_sys_n = 1;
        }

        UsbPins usb_pins = sample_usb();
        bool usb_transfer = !usb_.rxf_n() && !usb_pins.oe_n && !usb_pins.rd_n;
        usb_transfer |= !usb_.txe_n() && !usb_pins.wr_n;
        usb_transfer |= plants_.usb_leak;
        Before before = sample_sys();

        top.clk_usb = clocks_.clock(usb_clock_).level;
        top.clk_sys = clocks_.clock(sys_clock_).level;
        top.eval();

        if (usb_rise) {
            if (!top_->rst_usb_n && usb_transfer && power_up_done_) {
                reset_faults++;
                std::printf("%.3f us: usb byte moved while the usb domain is in reset\n", now_us());
            }
            size_t received = usb_.received().size();
            if (trace_ && received >= trace_from_ && received < trace_from_ + 12)
                std::printf("  usb edge: txe_n %d wr_n %d d_out 0x%02x oe %d, %zu received\n", usb_.txe_n(),
                            usb_pins.wr_n, usb_pins.d_out, usb_pins.d_oe, received);
            usb_.rising_edge(usb_pins);
            if (received == 0 && !usb_.received().empty() && usb_.received().front() == 0x83 &&
                !reply_seen_with_sink_words) {
                reply_seen_with_sink_words = true;
                sink_words_at_reply = sink.size();
            }
            usb_.after_edge(sample_usb());
            top.usb_d_in = usb_.d_in();
            top.usb_rxf_n = usb_.rxf_n();
            top.usb_txe_n = usb_.txe_n();
            step_reset(usb_reset_left_, top.rst_usb_n, usb_release_);
        }
        if (sys_rise)
            sys_edge(before);
        if (usb_rise || sys_rise)
            top.eval();
    }

    struct Before {
        uint8_t valid, write;
        uint32_t addr[blocks], wdata[blocks];
        bool wr_fire, rd_fire, in_reset;
        uint64_t wr_data;
    };

    Before sample_sys() const
    {
        const Vhost_unit& top = *top_;
        Before before;
        before.valid = top.cfg_valid;
        before.write = top.cfg_write;
        for (int b = 0; b < blocks; b++) {
            before.addr[b] = (top.cfg_addr[size_t(b / 2)] >> (16 * (b % 2))) & 0xFFFF;
            before.wdata[b] = top.cfg_wdata[size_t(b)];
        }
        before.wr_fire = top.host_wr_valid && top.host_wr_ready;
        before.rd_fire = top.host_rd_valid && top.host_rd_ready;
        before.wr_data = top.host_wr_data;
        before.in_reset = !top.rst_sys_n;
        return before;
    }

    void step_reset(int& left, uint8_t& pin, std::function<void()>& release)
    {
        if (left > 0) {
            pin = 0;
            left--;
            return;
        }
        if (!pin && power_up_done_) {
            pin = 1;
            if (release) {
                release();
                release = nullptr;
            }
        }
    }

    void sys_edge(const Before& before)
    {
        Vhost_unit& top = *top_;
        cycle_++;

        if (!power_up_done_)
            return;

        // nothing moves while the sys domain is in reset
        if (before.in_reset) {
            bool leak = plants_.reset_leak && !before.wr_fire;
            if (before.valid || before.wr_fire || before.rd_fire || top.rb_req_valid || leak) {
                reset_faults++;
                if (reset_faults <= 4)
                    std::printf("%.3f us: transfer or request while the sys domain is in reset\n", now_us());
            }
        }

        // cfg protocol of the interconnect
        int open = 0;
        for (int b = 0; b < blocks; b++)
            open += ((before.valid >> b) & 1) * (plants_.double_select ? 2 : 1);
        if (open > 1) {
            protocol_faults++;
            std::printf("%.3f us: %d blocks selected at once\n", now_us(), open);
        }

        uint8_t done = 0, error = 0;
        for (int b = 0; b < blocks; b++) {
            Responder& responder = responders_[b];
            bool valid = (before.valid >> b) & 1;
            bool write = (before.write >> b) & 1;
            if (responder.done_now) {
                responder.done_now = false;
                responder.ending = true;
                last_valid_cycles[b] = cycle_ - responder.valid_since;
                continue;
            }
            if (responder.ending) {
                responder.ending = false;
                responder.was_valid = false;
                if (valid) {
                    protocol_faults++;
                    std::printf("%.3f us: block %d still selected after its done pulse\n", now_us(), b);
                }
                continue;
            }
            if (valid && !responder.was_valid) {
                responder.was_valid = true;
                responder.valid_since = cycle_;
                responder.write = write;
                responder.offset = before.addr[b];
                responder.data = before.wdata[b];
                responder.busy = !(b == trace_block && responder.offset >= silent_offset);
                responder.left = std::uniform_int_distribution<int>(0, 24)(random_);
            } else if (valid) {
                if (write != responder.write || before.addr[b] != responder.offset ||
                    (write && before.wdata[b] != responder.data)) {
                    protocol_faults++;
                    std::printf("%.3f us: block %d request changed while open\n", now_us(), b);
                }
            } else if (responder.was_valid) {
                last_valid_cycles[b] = cycle_ - responder.valid_since;
                responder.was_valid = false;
                responder.busy = false;
            }
            if (!responder.busy)
                continue;
            if (responder.left-- > 0)
                continue;
            responder.busy = false;
            responder.done_now = true;
            done |= uint8_t(1u << b);
            bool refuse = b == 0 && responder.offset == refusing_offset && responder.write;
            if (refuse)
                error |= uint8_t(1u << b);
            uint32_t value = 0;
            if (responder.write && !refuse)
                registers[b][responder.offset] = responder.data;
            else if (!responder.write)
                value = read_value(b, responder.offset) + (plants_.register_data && b == 2 ? 1 : 0);
            top.cfg_rdata[size_t(b)] = chance(0.5) || !responder.write ? value : uint32_t(random_());
            accesses.push_back({b, responder.write, responder.offset, responder.data});
        }
        top.cfg_done = done;
        top.cfg_error = error;

        // stream sink and source
        if (before.wr_fire) {
            uint64_t word = before.wr_data;
            if (plants_.swap_bytes)
                word = __builtin_bswap64(word);
            sink.push_back(word);
        }
        if (before.rd_fire)
            source.pop_front();
        top.host_wr_ready = top.rst_sys_n && !chance(sink_stall);
        if (!before.rd_fire && top.host_rd_valid && !source.empty()) {
            top.host_rd_valid = 1;
        } else {
            top.host_rd_valid = !source.empty() && !chance(source_gap);
        }
        if (!source.empty())
            top.host_rd_data = source.front();

        step_reset(sys_reset_left_, top.rst_sys_n, sys_release_);
    }

    VerilatedContext context_;
    std::unique_ptr<Vhost_unit> top_;
    ClockSet clocks_;
    UsbFifoDevice usb_;

public:
    HostDriver host;

private:
    std::mt19937 random_;
    Plants plants_;
    std::vector<int> toggled_;
    int usb_clock_ = 0, sys_clock_ = 0;
    bool power_up_done_ = false;
    bool trace_ = getenv("HOST_TB_TRACE") != nullptr;
    size_t trace_from_ = trace_ ? size_t(atol(getenv("HOST_TB_TRACE"))) : 0;
    uint64_t cycle_ = 0;
    Responder responders_[blocks];
    int usb_reset_left_ = 0, sys_reset_left_ = 0;
    std::function<void()> usb_release_, sys_release_;
};

static std::vector<uint8_t> read_packet(uint32_t address)
{
    std::vector<uint8_t> packet{0x02};
    for (int i = 0; i < 4; i++)
        packet.push_back(uint8_t(address >> (8 * i)));
    return packet;
}

// reply of a read packet sent by the bench itself
static void expect_read_reply(HostBench& bench, uint32_t expected, const char* what)
{
    auto& received = bench.usb().received();
    bool arrived = bench.run_until([&] { return received.size() >= 6; }, 400);
    CHECK(arrived);
    if (!arrived) {
        std::printf("%s: %zu reply bytes\n", what, received.size());
        return;
    }
    uint32_t data = 0;
    for (int i = 0; i < 4; i++)
        data |= uint32_t(received[size_t(2 + i)]) << (8 * i);
    bool ok = received[0] == 0x82 && received[1] == 0 && data == expected && received.size() == 6;
    CHECK(ok);
    if (!ok)
        std::printf("%s: reply %02x %02x data 0x%08x (expected 0x%08x), %zu bytes\n", what, received[0], received[1],
                    data, expected, received.size());
    received.clear();
}

// waits until the bridge has been quiet for a while and forgets what it sent, so one failure does not
// shift the replies of every later test
static void settle(HostBench& bench)
{
    bench.source.clear();
    auto& received = bench.usb().received();
    for (int round = 0; round < 100; round++) {
        size_t count = received.size();
        bench.run_us(20);
        if (received.size() == count)
            break;
    }
    received.clear();
}

static uint32_t random_address(std::mt19937& random, int block)
{
    uint32_t size = block_size[block];
    if (block == trace_block)
        size = silent_offset;
    uint32_t offset = std::uniform_int_distribution<uint32_t>(0, size / 4 - 1)(random) * 4;
    if (block == 0 && offset == refusing_offset)
        offset = 0x08;
    return block_base[block] + offset;
}

int main(int argc, char** argv)
{
    uint32_t seed = 1;
    double usb_stall = 0.2;
    Plants plants;
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        if (option == "--seed" && i + 1 < argc) {
            seed = uint32_t(std::stoul(argv[++i]));
        } else if (option == "--stall" && i + 1 < argc) {
            usb_stall = std::stod(argv[++i]);
        } else if (option == "--plant" && i + 1 < argc) {
            std::string name = argv[++i];
            if (name == "swap") plants.swap_bytes = true;
            else if (name == "data") plants.register_data = true;
            else if (name == "timeout") plants.slow_timeout = true;
            else if (name == "leak") plants.reset_leak = true;
            else if (name == "opcode") plants.opcode = true;
            else if (name == "usbleak") plants.usb_leak = true;
            else if (name == "select") plants.double_select = true;
            else {
                std::printf("unknown plant %s\n", name.c_str());
                return 2;
            }
        } else if (option.rfind("+verilator", 0) != 0) {
            std::printf("unknown option %s\n", option.c_str());
            return 2;
        }
    }

    HostBench bench(seed, usb_stall, plants);
    HostDriver& host = bench.host;
    std::mt19937 random(seed);
    bench.run_us(3);
    tally::run("quiet after power-up", [&] {
        CHECK(bench.usb().received().empty());
        if (!bench.usb().received().empty())
            std::printf("%zu bytes from the bridge after power-up, first 0x%02x\n", bench.usb().received().size(),
                        bench.usb().received().front());
        bench.usb().received().clear();
    });

    tally::run("register write and read", [&] {
        for (int n = 0; n < 60; n++) {
            int block = int(random() % blocks);
            uint32_t address = random_address(random, block);
            uint32_t offset = address - block_base[block];
            uint32_t value = uint32_t(random());
            bench.accesses.clear();
            CHECK_EQUAL(host.write_register(address, value), 0);
            bool seen = bench.accesses.size() == 1 && bench.accesses[0].block == block && bench.accesses[0].write &&
                        bench.accesses[0].offset == offset && bench.accesses[0].data == value;
            CHECK(seen);
            uint32_t back = 0;
            CHECK_EQUAL(host.read_register(address, back), 0);
            CHECK_EQUAL(back, value);
            address = random_address(random, block);
            CHECK_EQUAL(host.read_register(address, back), 0);
            CHECK_EQUAL(back, bench.read_value(block, address - block_base[block]));
        }
        CHECK_EQUAL(bench.protocol_faults, uint64_t(0));
    });

    tally::run("refused write", [&] {
        CHECK_EQUAL(host.write_register(block_base[0] + refusing_offset, 0x12345678), 1);
        uint32_t back = 0;
        CHECK_EQUAL(host.read_register(block_base[0] + refusing_offset, back), 0);
        CHECK_EQUAL(back, initial_value(0, refusing_offset));
    });

    tally::run("unmapped addresses", [&] {
        const uint32_t unmapped[] = {0x00000100, 0x0000FFFC, 0x00010800, 0x0001FFFC, 0x00020100, 0x00030100,
                                     0x00050000, 0x000F0000, 0x00102000, 0x001FFFFC, 0x80000000, 0xFFFFFFFC,
                                     0x00000002, 0x00010001, 0x00100003};
        for (uint32_t address : unmapped) {
            bench.accesses.clear();
            uint32_t back = 1;
            int status = host.read_register(address, back);
            CHECK_EQUAL(status, 1);
            CHECK_EQUAL(back, 0u);
            CHECK_EQUAL(host.write_register(address, 0xA5A5A5A5), 1);
            CHECK(bench.accesses.empty());
            if (status != 1)
                std::printf("address 0x%08x: status %d\n", address, status);
        }
    });

    tally::run("silent slave", [&] {
        uint32_t back = 1;
        uint64_t start = bench.sys_cycles();
        CHECK_EQUAL(host.read_register(block_base[trace_block] + silent_offset, back), 1);
        CHECK_EQUAL(back, 0u);
        uint64_t held = bench.last_valid_cycles[trace_block];
        uint64_t expected = plants.slow_timeout ? 2048 : timeout_cycles;
        std::printf("silent slave: request held %llu sys cycles, reply after %llu\n", (unsigned long long)held,
                    (unsigned long long)(bench.sys_cycles() - start));
        CHECK(held >= expected && held <= expected + 2);
        CHECK_EQUAL(host.write_register(block_base[trace_block] + silent_offset + 4, 7), 1);
        CHECK_EQUAL(host.read_register(block_base[trace_block], back), 0);
        CHECK_EQUAL(back, bench.read_value(trace_block, 0));
    });

    tally::run("unknown opcodes", [&] {
        const uint8_t opcodes[] = {0x00, 0x05, 0x5A, 0x80, 0x81, 0xFF};
        for (uint8_t opcode : opcodes) {
            if (plants.opcode) {
                bench.usb().send({opcode});
                bench.run_us(50);
                CHECK(bench.usb().received().empty());
                bench.usb().received().clear();
            } else {
                CHECK(host.unknown_opcode(opcode));
            }
        }
        uint32_t back = 0;
        CHECK_EQUAL(host.read_register(block_base[1], back), 0);
        CHECK_EQUAL(back, bench.read_value(1, 0));
    });

    tally::run("stream out", [&] {
        for (int round = 0; round < 3; round++) {
            std::vector<uint64_t> words{0x0807060504030201ull, 0xF0E0D0C0B0A09080ull};
            size_t count = round == 0 ? 1 : round == 1 ? 37 : 700;
            words.resize(count);
            for (size_t i = 2; i < count; i++)
                words[i] = (uint64_t(random()) << 32) | random();
            bench.sink.clear();
            bench.reply_seen_with_sink_words = false;
            bench.sink_stall = round == 2 ? 0.6 : 0.3;
            CHECK_EQUAL(host.stream_out(words), 0);
            CHECK(bench.sink == words);
            CHECK(bench.reply_seen_with_sink_words);
            CHECK_EQUAL(bench.sink_words_at_reply, count);
            if (bench.sink != words && !bench.sink.empty())
                std::printf("stream out: %zu words, first 0x%016llx\n", bench.sink.size(),
                            (unsigned long long)bench.sink[0]);
        }
        bench.sink_stall = 0.3;
    });

    tally::run("stream in", [&] {
        for (int round = 0; round < 3; round++) {
            std::vector<uint64_t> words{0x0807060504030201ull, 0x1122334455667788ull};
            size_t count = round == 0 ? 1 : round == 1 ? 50 : 600;
            words.resize(count);
            for (size_t i = 2; i < count; i++)
                words[i] = (uint64_t(random()) << 32) | random();
            bench.source.assign(words.begin(), words.end());
            for (int extra = 0; extra < 3; extra++)
                bench.source.push_back(0xDEAD000000000000ull + uint64_t(extra));
            bench.source_gap = round == 2 ? 0.7 : 0.3;
            std::vector<uint64_t> back;
            CHECK(host.stream_in(uint32_t(count), back));
            CHECK(back == words);
            for (size_t i = 0; i < back.size() && back != words; i++)
                if (back[i] != words[i]) {
                    std::printf("stream in of %zu words: word %zu is 0x%016llx, expected 0x%016llx\n", count, i,
                                (unsigned long long)back[i], (unsigned long long)words[i]);
                    break;
                }
            bench.run_us(5);
            CHECK_EQUAL(bench.source.size(), size_t(3));
            CHECK(bench.usb().received().empty());
            bench.source.clear();
        }
        bench.source_gap = 0.3;
    });

    // TXE_N refuses single edges, on every other edge or on independent edges, and each stream
    // must reach the host with every byte once and in order
    tally::run("stream in under single-edge refusals", [&] {
        struct Pattern {
            UsbFifoDevice::Refusal kind;
            double share;
            const char* name;
        };
        const Pattern patterns[] = {{UsbFifoDevice::Refusal::alternate_edges, 0.0, "every other edge"},
                                    {UsbFifoDevice::Refusal::single_edges, 0.1, "independent edges, 10%"},
                                    {UsbFifoDevice::Refusal::single_edges, 0.5, "independent edges, 50%"},
                                    {UsbFifoDevice::Refusal::single_edges, 0.9, "independent edges, 90%"}};
        for (const Pattern& pattern : patterns) {
            settle(bench);
            std::vector<uint64_t> words(300);
            for (auto& word : words)
                word = (uint64_t(random()) << 32) | random();
            bench.source.assign(words.begin(), words.end());
            bench.source_gap = 0.0;
            bench.usb().set_refusal(pattern.kind, pattern.share);
            uint64_t refused = bench.usb().refused_bytes();
            uint64_t moved = bench.usb().bytes_out();
            std::vector<uint64_t> back;
            CHECK(host.stream_in(uint32_t(words.size()), back));
            CHECK(back == words);
            bench.run_us(5);
            CHECK(bench.usb().received().empty());
            CHECK_EQUAL(bench.usb().bytes_out() - moved, uint64_t(8 * words.size() + 1));
            CHECK(bench.usb().refused_bytes() - refused >= 100);
            std::printf("stream in, TXE_N high on %s: %llu bytes taken, %llu presented and refused\n", pattern.name,
                        (unsigned long long)(bench.usb().bytes_out() - moved),
                        (unsigned long long)(bench.usb().refused_bytes() - refused));
            bench.usb().set_refusal(UsbFifoDevice::Refusal::runs);
            bench.source.clear();
        }
        bench.source_gap = 0.3;
    });

    tally::run("byte order on the pins", [&] {
        settle(bench);
        bench.source.assign({0x8877665544332211ull});
        bench.usb().send({0x04, 0x01, 0x00, 0x00, 0x00});
        auto& received = bench.usb().received();
        CHECK(bench.run_until([&] { return received.size() >= 9; }, 400));
        std::vector<uint8_t> expected{0x84, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88};
        CHECK(std::vector<uint8_t>(received.begin(), received.end()) == expected);
        received.clear();
        bench.sink.clear();
        bench.usb().send({0x03, 0x01, 0x00, 0x00, 0x00, 0xA1, 0xA2, 0xA3, 0xA4, 0xA5, 0xA6, 0xA7, 0xA8});
        CHECK(bench.run_until([&] { return received.size() >= 2; }, 400));
        CHECK(bench.sink.size() == 1 && bench.sink[0] == 0xA8A7A6A5A4A3A2A1ull);
        received.clear();
    });

    uint32_t scratch = block_base[0] + 0x08;

    tally::run("usb reset in a register write packet", [&] {
        settle(bench);
        host.write(scratch, 0x11111111);
        bench.accesses.clear();
        bench.usb().send({0x01, 0x08, 0x00, 0x00});
        bench.run_until([&] { return bench.usb().pending() == 0; }, 100);
        bench.run_us(1);
        bench.reset_usb([&] { bench.usb().send(read_packet(scratch)); });
        expect_read_reply(bench, 0x11111111, "read after usb reset");
        CHECK(bench.accesses.size() == 1 && !bench.accesses[0].write);
        CHECK_EQUAL(bench.reset_faults, uint64_t(0));
    });

    tally::run("usb reset in a stream out packet", [&] {
        settle(bench);
        bench.sink.clear();
        std::vector<uint8_t> partial{0x03, 0x40, 0x00, 0x00, 0x00};
        for (int i = 0; i < 8 * 20 + 3; i++)
            partial.push_back(uint8_t(i));
        bench.usb().send(partial);
        bench.run_until([&] { return bench.usb().pending() == 0; }, 100);
        bench.run_us(1);
        bench.reset_usb([&] { bench.usb().send(read_packet(scratch)); });
        expect_read_reply(bench, 0x11111111, "read after usb reset");
        CHECK(bench.sink.size() <= 20);
        host.write(scratch, 0x22222222);
        CHECK_EQUAL(host.read(scratch), 0x22222222u);
        CHECK_EQUAL(bench.reset_faults, uint64_t(0));
    });

    tally::run("usb reset in a stream in reply", [&] {
        settle(bench);
        for (int i = 0; i < 200; i++)
            bench.source.push_back(uint64_t(i) * 0x0101010101010101ull);
        bench.usb().send({0x04, 200, 0x00, 0x00, 0x00});
        bench.run_until([&] { return bench.usb().received().size() >= 100; }, 400);
        bench.reset_usb(nullptr);
        bench.run_until([&] { return !bench.in_reset(); }, 100);
        settle(bench);
        bench.source.clear();
        bench.usb().send(read_packet(scratch));
        expect_read_reply(bench, 0x22222222, "read after usb reset");
        CHECK_EQUAL(bench.reset_faults, uint64_t(0));
    });

    tally::run("sys reset in a register write packet", [&] {
        settle(bench);
        bench.accesses.clear();
        bench.usb().send({0x01, 0x08, 0x00, 0x00, 0x00, 0x33});
        bench.run_until([&] { return bench.usb().pending() == 0; }, 100);
        bench.run_us(1);
        bench.reset_sys([&] { bench.usb().send(read_packet(scratch)); });
        expect_read_reply(bench, 0x22222222, "read after sys reset");
        CHECK(bench.accesses.size() == 1 && !bench.accesses[0].write);
        CHECK_EQUAL(bench.reset_faults, uint64_t(0));
    });

    tally::run("sys reset in a stream in reply", [&] {
        settle(bench);
        for (int i = 0; i < 200; i++)
            bench.source.push_back(uint64_t(i) * 0x0101010101010101ull);
        bench.usb().send({0x04, 200, 0x00, 0x00, 0x00});
        bench.run_until([&] { return bench.usb().received().size() >= 100; }, 400);
        bench.reset_sys(nullptr);
        bench.run_until([&] { return !bench.in_reset(); }, 100);
        settle(bench);
        bench.source.clear();
        bench.usb().send(read_packet(scratch));
        expect_read_reply(bench, 0x22222222, "read after sys reset");
        CHECK_EQUAL(bench.reset_faults, uint64_t(0));
    });

    tally::run("sys reset during a silent request", [&] {
        settle(bench);
        bench.usb().send(read_packet(block_base[trace_block] + silent_offset));
        bench.run_sys_cycles(1000);
        bench.reset_sys([&] { bench.usb().send(read_packet(scratch)); });
        expect_read_reply(bench, 0x22222222, "read after sys reset");
        CHECK_EQUAL(bench.reset_faults, uint64_t(0));
        CHECK_EQUAL(bench.protocol_faults, uint64_t(0));
    });

    for (const auto& error : bench.usb().errors())
        std::printf("%s\n", error.c_str());
    for (const auto& error : host.errors())
        std::printf("%s\n", error.c_str());
    CHECK(bench.usb().errors().empty());
    CHECK(host.errors().empty());
    std::printf("simulated %.1f us, %llu bytes to the bridge, %llu from it\n", bench.now_us(),
                (unsigned long long)bench.usb().bytes_in(), (unsigned long long)bench.usb().bytes_out());
    return tally::finish();
}
