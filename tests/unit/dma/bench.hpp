#pragma once

#include "Vdma_engine.h"
#include "Vdma_engine___024root.h"
#include "verilated.h"

#include "tally.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

static constexpr int channels = 8;
static constexpr int display_channel = 6;
static constexpr int host_channel = 7;
static constexpr uint32_t descriptor_region = 0x07000000;
static constexpr uint32_t memory_bytes = 128u << 20;

// descriptor control and status bits
static constexpr uint32_t owned = 1u << 0;
static constexpr uint32_t start_of_frame = 1u << 1;
static constexpr uint32_t end_of_frame = 1u << 2;
static constexpr uint32_t end_of_chain = 1u << 4;
static constexpr uint32_t to_memory = 1u << 5;
static constexpr uint32_t status_done = 1u << 0;
static constexpr uint32_t status_error = 1u << 1;

enum ErrorCode { bad_address = 1, zero_length = 2, bad_next = 3, memory_error = 4, aborted = 5 };

// channel registers
static constexpr uint32_t dma_control = 0x00;
static constexpr uint32_t dma_status = 0x04;
static constexpr uint32_t dma_next = 0x08;
static constexpr uint32_t dma_frame_head = 0x0C;
static constexpr uint32_t dma_desc_count = 0x10;
static constexpr uint32_t dma_byte_count = 0x14;
static constexpr uint32_t dma_last_status = 0x18;
static constexpr uint32_t dma_frame_tag = 0x1C;
static constexpr uint32_t push_read_address = 0x20;
static constexpr uint32_t push_write_address = 0x24;
static constexpr uint32_t push_length = 0x28;
static constexpr uint32_t push_control = 0x2C;
static constexpr uint32_t push_status = 0x30;
static constexpr uint32_t push_actual = 0x34;
static constexpr uint32_t run = 1u << 0;
static constexpr uint32_t clear_error = 1u << 1;
static constexpr uint32_t status_busy = 1u << 0;
static constexpr uint32_t status_halted = 1u << 1;
static constexpr uint32_t status_waiting = 1u << 2;

template <typename Wide>
static void put_bits(Wide& signal, int lsb, int width, uint64_t value)
{
    for (int bit = 0; bit < width; bit++) {
        uint32_t& word = signal[size_t((lsb + bit) / 32)];
        uint32_t mask = 1u << ((lsb + bit) % 32);
        word = (value >> bit) & 1 ? word | mask : word & ~mask;
    }
}

template <typename Wide>
static uint64_t get_bits(const Wide& signal, int lsb, int width)
{
    uint64_t value = 0;
    for (int bit = 0; bit < width; bit++)
        if (signal[size_t((lsb + bit) / 32)] >> ((lsb + bit) % 32) & 1)
            value |= uint64_t(1) << bit;
    return value;
}

static uint64_t get_bits(uint64_t signal, int lsb, int width)
{
    return (signal >> lsb) & ((uint64_t(1) << width) - 1);
}

static bool bit(uint64_t vector, int index) { return (vector >> index) & 1; }

static uint64_t fill_word(uint32_t word_address)
{
    uint64_t value = (uint64_t(word_address) + 0x51ED27) * 0x9E3779B97F4A7C15ull;
    return value ^ (value >> 29);
}

struct Descriptor {
    uint32_t read = 0, write = 0, length = 0, next = 0, tag = 0, control = owned;
};

// faults planted in the bench itself, each of which one check must catch
struct Plants {
    bool stream = false;     // corrupt one expected stream word
    bool burst = false;      // allow bursts of 16 words only
    bool token = false;      // forget that the tokens of port 4 came back
    bool status = false;     // expect actual bytes one word short
    bool waiting = false;    // expect WAITING clear at an unowned descriptor
    bool release = false;    // count frame pairs one behind
    bool gap = false;        // the memory side refuses one word in the middle of every write burst
    bool range = false;      // forget the buffers of channel 4
    bool hold = false;       // see the display data change under valid
    bool short_descriptors = false;  // run the full-load case on 40-byte descriptors
    bool late_output = false;        // leave out the core reset after a sys reset
};

// tests whose name contains the filter run, all of them when it is empty
inline std::string& test_filter()
{
    static std::string value;
    return value;
}

inline void run_test(const char* name, const std::function<void()>& body)
{
    if (std::string(name).find(test_filter()) != std::string::npos)
        tally::run(name, body);
}

class Bench {
public:
    Bench(uint32_t seed, const Plants& plants) : random_(seed), plants_(plants)
    {
        context_.randReset(2);
        context_.randSeed(int(seed));
        top_.reset(new Vdma_engine{&context_});
        Vdma_engine& top = *top_;
        top.clk_sys = 0;
        top.rst_sys_n = 0;
        top.cfg_valid = 0;
        top.core_in_reset = 0;
        top.eval();
        for (int i = 0; i < 8; i++)
            cycle();
        top.rst_sys_n = 1;
        for (int i = 0; i < 4; i++)
            cycle();
    }

    ~Bench() { top_->final(); }

    Vdma_engine& top() { return *top_; }
    uint64_t now() const { return cycle_; }

    // memory, by 64-bit word address
    std::map<uint32_t, uint64_t> memory;
    uint64_t peek(uint32_t word) const
    {
        auto found = memory.find(word);
        return found != memory.end() ? found->second : fill_word(word);
    }
    uint32_t peek32(uint32_t byte_address) const { return uint32_t(peek(byte_address / 8) >> (32 * ((byte_address / 4) & 1))); }
    void poke32(uint32_t byte_address, uint32_t value)
    {
        uint64_t word = peek(byte_address / 8);
        int shift = 32 * ((byte_address / 4) & 1);
        word = (word & ~(uint64_t(0xFFFFFFFF) << shift)) | (uint64_t(value) << shift);
        memory[byte_address / 8] = word;
    }

    void put_descriptor(uint32_t address, const Descriptor& d)
    {
        poke32(address + 0x00, d.read);
        poke32(address + 0x04, d.write);
        poke32(address + 0x08, d.length);
        poke32(address + 0x0C, d.next);
        poke32(address + 0x10, 0);
        poke32(address + 0x14, 0);
        poke32(address + 0x18, d.tag);
        poke32(address + 0x1C, d.control);
    }

    // stream ends, indexed by channel; channel 7 has both
    std::vector<uint64_t> received[channels];
    std::deque<uint64_t> to_send[channels];
    double sink_stall[channels] = {0.2, 0.2, 0.2, 0.2, 0.2, 0.2, 0.2, 0.2};
    double source_gap[channels] = {0.2, 0.2, 0.2, 0.2, 0.2, 0.2, 0.2, 0.2};
    bool sink_held[channels] = {};

    // memory responder settings
    int read_latency_min = 6, read_latency_max = 40;
    int token_delay_min = 2, token_delay_max = 50;
    double command_stall = 0.2;
    int descriptor_wait = 0;   // cycles a descriptor command waits at the arbiter before it can be granted
    std::function<int(int port, uint32_t address, int length)> read_error;   // word index to flag, or -1
    std::function<bool(int port, uint32_t address, int length)> write_error;
    // a held token lets the tokens of other ports pass, while each port keeps its own order
    std::function<bool(int port, uint32_t address)> hold_token;
    int token_port = -1;
    uint32_t token_address = 0;

    // what the monitors saw
    struct Command {
        uint64_t cycle;
        int port;
        bool write;
        uint32_t address;  // byte address
        int length;        // words
        bool token = false;
        uint64_t presented = 0;  // first cycle of mp_cmd_valid
    };
    std::vector<Command> commands;
    uint64_t burst_faults = 0, write_gap_faults = 0, ordering_faults = 0, reset_faults = 0, handshake_faults = 0;
    int most_in_flight[channels] = {};
    int in_flight[channels] = {};
    std::function<void(const Command&)> on_command;
    std::function<void(int port, uint32_t byte_address, uint64_t data)> on_write_word;

    // register port: every answer within the bounds of the DMA chapter (Register port), and none
    // outside a request or after the cycle in which cfg_valid fell
    uint64_t latency_faults = 0;
    uint64_t answers = 0, last_answer_cycle = 0;
    uint32_t last_answer_data = 0;

    // trace sources: at most one dma event a cycle, events of one channel at least eight cycles apart
    struct Event {
        uint64_t cycle;
        int source;
        int code;
        uint32_t payload;
    };
    std::vector<Event> events;
    uint64_t trace_faults = 0;
    uint64_t last_read_error = 0;

    uint32_t reg_read(int channel, uint32_t offset, bool* error = nullptr) { return access(false, channel, offset, 0, error); }
    void reg_write(int channel, uint32_t offset, uint32_t value, bool* error = nullptr)
    {
        access(true, channel, offset, value, error);
    }

    void run(uint64_t count)
    {
        for (uint64_t i = 0; i < count; i++)
            cycle();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit)
    {
        for (uint64_t i = 0; i < limit; i++) {
            if (done())
                return true;
            cycle();
        }
        return done();
    }

    // the arbiter and the bridge FIFOs go with a sys reset
    void set_sys_reset(bool asserted)
    {
        top_->rst_sys_n = !asserted;
        if (asserted)
            clear_memory_port();
    }
    void set_core_reset(bool asserted) { top_->core_in_reset = asserted; }

    // engine state read by the race checks
    uint8_t core_abort() const { return top_->rootp->dma_engine__DOT__core_abort; }
    // channels whose rewind is in S4, its execution stage, in this cycle
    uint8_t rewinding() const { return top_->rootp->dma_engine__DOT__grant_taken; }
    // a dispatch of the channel chosen in S1, and the same visit in S2 to S4
    bool dispatch_in(int stage, int channel) const
    {
        const auto* root = top_->rootp;
        int action = stage == 1 ? root->dma_engine__DOT__u_processor__DOT__action1
                   : stage == 2 ? root->dma_engine__DOT__u_processor__DOT__action2
                   : stage == 3 ? root->dma_engine__DOT__u_processor__DOT__action3
                                : root->dma_engine__DOT__u_processor__DOT__action4;
        int turn = root->dma_engine__DOT__u_processor__DOT__turn;
        return action == 4 && ((turn - stage) & 7) == channel;
    }
    bool squashed() const { return top_->rootp->dma_engine__DOT__u_processor__DOT__squash; }
    // a register action of the channel in S4
    bool register_in_execution(int channel) const
    {
        const auto* root = top_->rootp;
        int turn = root->dma_engine__DOT__u_processor__DOT__turn;
        return root->dma_engine__DOT__u_processor__DOT__action4 == 1 && ((turn - 4) & 7) == channel;
    }

    // first cycle out of the last sys reset, cycle 0 of the DMA chapter (Sys reset)
    uint64_t release_cycle() const { return release_cycle_; }
    int fifo_level(int channel, bool to_memory_side) const
    {
        return int(get_bits(top_->stream_level, 16 * channel + (to_memory_side ? 8 : 0), 8));
    }

    // paced stream ends: a word is owed every 1 / pace cycles from the first word that moves to the last
    double pace[channels] = {};
    uint64_t paced_words[channels] = {};
    double owed[channels] = {};
    double most_owed[channels] = {};

    // display stand-in: its ready, the vertical blanking pulse and a step after every cycle
    std::function<bool()> display_accepts;
    bool vblank = false;
    std::function<void()> after_cycle;

    void cycle()
    {
        Vdma_engine& top = *top_;
        bool in_reset = !top.rst_sys_n;
        bool core_reset = top.core_in_reset;

        // stream inputs
        uint8_t core_rd_ready = 0;
        for (int c = 0; c < 4; c++)
            if (!core_reset && sink_takes(c))
                core_rd_ready |= uint8_t(1u << c);
        top.core_rd_ready = core_rd_ready;
        top.display_ready = display_accepts ? display_accepts() : sink_takes(display_channel);
        top.display_vblank = vblank;
        top.host_rd_ready = sink_takes(host_channel);

        uint8_t core_wr_valid = 0;
        for (int c = 4; c < 6; c++) {
            int index = c - 4;
            bool keep = bit(previous_core_wr_valid_, index) && !bit(core_wr_moved_, index);
            bool offer = !core_reset && !to_send[c].empty() &&
                         (pace[c] > 0 ? owed[c] >= 1 || !started_[c] : keep || !chance(source_gap[c]));
            if (offer) {
                core_wr_valid |= uint8_t(1u << index);
                put_bits(top.core_wr_data, 64 * index, 64, to_send[c].front());
            }
        }
        top.core_wr_valid = core_wr_valid;
        {
            bool keep = previous_host_wr_valid_ && !host_wr_moved_;
            bool offer = !to_send[host_channel].empty() && (keep || !chance(source_gap[host_channel]));
            top.host_wr_valid = offer;
            if (offer)
                top.host_wr_data = to_send[host_channel].front();
        }

        // memory port inputs that do not depend on this cycle's requests
        top.mp_rd_valid = 0;
        top.mp_rd_last = 0;
        top.mp_rd_error = 0;
        top.mp_wd_valid = 0;
        top.mp_wd_error = 0;
        bool refuse = plants_.gap && writing_ && write_started_ && write_left_ == 1 && !refused_;
        refused_ |= refuse;
        top.mp_wr_ready = writing_ && !refuse ? uint8_t(1u << write_port_) : 0;
        top.mp_cmd_ready = 0;
        Returned returned = drive_returns();
        top.clk_sys = 0;
        top.eval();

        // one grant a cycle, display first, then round robin; a descriptor command may have to wait
        uint8_t cmd_valid = top.mp_cmd_valid;
        uint8_t eligible = 0;
        for (int port = 0; port < channels; port++) {
            if (!bit(cmd_valid, port)) {
                presented_[port] = 0;
                continue;
            }
            if (!presented_[port])
                presented_[port] = cycle_;
            bool descriptor = uint32_t(get_bits(top.mp_cmd_addr, 24 * port, 24)) * 8 >= descriptor_region;
            if (!descriptor || cycle_ >= presented_[port] + uint64_t(descriptor_wait))
                eligible |= uint8_t(1u << port);
        }
        int grant = -1;
        if (!writing_ && !in_reset && !chance(command_stall) && reads_.size() < 16) {
            if (bit(eligible, display_channel)) {
                grant = display_channel;
            } else {
                for (int step = 0; step < channels && grant < 0; step++) {
                    int port = (round_robin_ + step) % channels;
                    if (port != display_channel && bit(eligible, port))
                        grant = port;
                }
            }
        }
        uint64_t presented = 0;
        if (grant >= 0) {
            presented = presented_[grant];
            presented_[grant] = 0;
        }
        if (grant >= 0)
            top.mp_cmd_ready = uint8_t(1u << grant);
        top.eval();

        // sample this cycle's handshakes
        bool write_word = writing_ && bit(top.mp_wr_valid, write_port_) && bit(top.mp_wr_ready, write_port_);
        uint64_t write_data = write_word ? get_bits(top.mp_wr_data, 64 * write_port_, 64) : 0;
        Command command{cycle_, grant, false, 0, 0};
        command.presented = presented;
        if (grant >= 0) {
            command.write = bit(top.mp_cmd_write, grant);
            command.address = uint32_t(get_bits(top.mp_cmd_addr, 24 * grant, 24)) * 8;
            command.length = int(get_bits(top.mp_cmd_len, 5 * grant, 5)) + 1;
        }
        uint8_t core_rd_moved = top.core_rd_valid & top.core_rd_ready;
        uint64_t core_rd_data[4];
        for (int c = 0; c < 4; c++)
            core_rd_data[c] = get_bits(top.core_rd_data, 64 * c, 64);
        core_wr_moved_ = top.core_wr_valid & top.core_wr_ready;
        bool display_moved = top.display_valid && top.display_ready;
        uint64_t display_data = top.display_data;
        bool host_rd_moved = top.host_rd_valid && top.host_rd_ready;
        uint64_t host_rd_data = top.host_rd_data;
        host_wr_moved_ = top.host_wr_valid && top.host_wr_ready;
        previous_core_wr_valid_ = top.core_wr_valid;
        previous_host_wr_valid_ = top.host_wr_valid;

        // stream rule on the dma outputs: valid holds with its data until the word moves
        check_hold(0, top.core_rd_valid, core_rd_moved, core_rd_data, 4);
        check_hold_one(4, top.display_valid, display_moved, display_data ^ (plants_.hold ? cycle_ : 0));
        check_hold_one(5, top.host_rd_valid, host_rd_moved, host_rd_data);

        // nothing moves into or out of a port whose logic is in reset
        if (in_reset && cycle_ > 1 && (cmd_valid || top.mp_wr_valid || core_rd_moved || core_wr_moved_ || display_moved ||
                         host_rd_moved || host_wr_moved_)) {
            reset_faults++;
            if (reset_faults <= 4)
                std::printf("cycle %llu: transfer while rst_sys_n is low\n", (unsigned long long)cycle_);
        }
        if (core_reset && (core_wr_moved_ || top.core_rd_valid)) {
            reset_faults++;
            if (reset_faults <= 4)
                std::printf("cycle %llu: core stream valid or moved while core_in_reset\n", (unsigned long long)cycle_);
        }

        bool done = top.cfg_done;
        uint32_t rdata = top.cfg_rdata;
        bool error = top.cfg_error;
        // flops come out of their random start at the first edge
        if (cycle_ > 1)
            watch_register_port(in_reset, done, rdata);
        if (!in_reset)
            watch_trace();

        top.clk_sys = 1;
        top.eval();
        cycle_++;

        // streams
        for (int c = 0; c < 4; c++)
            if (bit(core_rd_moved, c))
                received[c].push_back(core_rd_data[c]);
        for (int c = 0; c < channels; c++) {
            if (pace[c] <= 0)
                continue;
            bool moved = c < 4 ? bit(core_rd_moved, c)
                       : c < 6 ? bit(core_wr_moved_, c - 4)
                       : c == display_channel ? display_moved : host_rd_moved;
            if (moved && started_[c])
                owed[c] -= 1;
            started_[c] |= moved;
            moved_[c] += moved;
            if (started_[c] && moved_[c] < paced_words[c])
                owed[c] += pace[c];
            most_owed[c] = std::max(most_owed[c], owed[c]);
        }
        for (int c = 4; c < 6; c++)
            if (bit(core_wr_moved_, c - 4))
                to_send[c].pop_front();
        if (display_moved)
            received[display_channel].push_back(display_data);
        if (host_rd_moved)
            received[host_channel].push_back(host_rd_data);
        if (host_wr_moved_)
            to_send[host_channel].pop_front();

        // memory responder
        accept_write_word(write_word, write_data);
        if (grant >= 0)
            accept_command(command);
        finish_returns(returned);

        // register access
        if (cfg_open_) {
            if (done && cfg_first_cycle_) {
                handshake_faults++;
                std::printf("cycle %llu: cfg_done in the cycle cfg_valid rose\n", (unsigned long long)cycle_);
            }
            cfg_first_cycle_ = false;
            if (done) {
                cfg_open_ = false;
                cfg_result_ = rdata;
                cfg_error_ = error;
                top.cfg_valid = 0;
            }
        }
        top.clk_sys = 0;
        top.eval();
        if (after_cycle)
            after_cycle();
    }

    const std::vector<Command>& all_commands() const { return commands; }

    // resets of the memory responder that go with a sys reset
    void clear_memory_port()
    {
        reads_.clear();
        tokens_.clear();
        writing_ = false;
        for (int c = 0; c < channels; c++)
            in_flight[c] = 0;
    }

private:
    struct ReadBurst {
        int port;
        uint32_t address;
        int length;
        uint64_t ready;
        int returned = 0;
        int error_word = -1;
    };
    struct Token {
        int port;
        uint64_t ready;
        bool error;
        size_t command;
    };
    struct Returned {
        bool read = false;
        bool token = false;
        size_t token_index = 0;
    };

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }
    bool sink_takes(int c)
    {
        if (sink_held[c])
            return false;
        if (pace[c] > 0)
            return owed[c] >= 1 || !started_[c];
        return !chance(sink_stall[c]);
    }
    int between(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }

    void check_hold(int slot, uint8_t valid, uint8_t moved, const uint64_t* data, int count)
    {
        for (int i = 0; i < count; i++)
            check_hold_one(slot + i, bit(valid, i), bit(moved, i), data[i]);
    }

    void check_hold_one(int slot, bool valid, bool moved, uint64_t data)
    {
        if (hold_valid_[slot] && (!valid || data != hold_data_[slot]) && !top_->core_in_reset && top_->rst_sys_n &&
            !(slot < 4 && previous_core_reset_)) {
            handshake_faults++;
            if (handshake_faults <= 4)
                std::printf("cycle %llu: stream %d dropped or changed a word before it moved\n",
                            (unsigned long long)cycle_, slot);
        }
        hold_valid_[slot] = valid && !moved;
        hold_data_[slot] = data;
        previous_core_reset_ = top_->core_in_reset;
    }

    Returned drive_returns()
    {
        Vdma_engine& top = *top_;
        Returned returned;
        if (!reads_.empty() && reads_.front().ready <= cycle_ && top.rst_sys_n) {
            ReadBurst& burst = reads_.front();
            uint32_t word = burst.address / 8 + uint32_t(burst.returned);
            top.mp_rd_valid = uint8_t(1u << burst.port);
            put_bits(top.mp_rd_data, 64 * burst.port, 64, peek(word));
            top.mp_rd_last = burst.returned + 1 == burst.length ? uint8_t(1u << burst.port) : 0;
            top.mp_rd_error = burst.returned == burst.error_word ? uint8_t(1u << burst.port) : 0;
            if (burst.returned == burst.error_word)
                last_read_error = cycle_;
            returned.read = true;
        }
        token_port = -1;
        uint8_t passed_ports = 0;
        for (size_t i = 0; i < tokens_.size() && top.rst_sys_n; i++) {
            Token& token = tokens_[i];
            if (token.ready > cycle_)
                break;
            uint32_t address = commands[token.command].address;
            if (hold_token && (bit(passed_ports, token.port) || hold_token(token.port, address))) {
                passed_ports |= uint8_t(1u << token.port);
                continue;
            }
            top.mp_wd_valid = uint8_t(1u << token.port);
            top.mp_wd_error = token.error ? uint8_t(1u << token.port) : 0;
            returned.token = true;
            returned.token_index = i;
            token_port = token.port;
            token_address = address;
            break;
        }
        return returned;
    }

    void finish_returns(const Returned& returned)
    {
        if (returned.read) {
            ReadBurst& burst = reads_.front();
            burst.returned++;
            in_flight[burst.port]--;
            if (burst.returned == burst.length)
                reads_.pop_front();
        }
        if (returned.token) {
            const Token& token = tokens_[returned.token_index];
            commands[token.command].token = !(plants_.token && token.port == 4);
            tokens_.erase(tokens_.begin() + long(returned.token_index));
        }
    }

    void accept_command(const Command& command)
    {
        int port = command.port;
        if (port != display_channel)
            round_robin_ = (port + 1) % channels;
        uint32_t offset = command.address % 4096;
        int limit = plants_.burst ? 16 : 32;
        if (command.length > limit || offset + 8 * uint32_t(command.length) > 4096 ||
            command.address >= memory_bytes) {
            burst_faults++;
            if (burst_faults <= 4)
                std::printf("cycle %llu: port %d burst of %d words at 0x%07x breaks the burst rules\n",
                            (unsigned long long)cycle_, port, command.length, command.address);
        }
        commands.push_back(command);
        size_t index = commands.size() - 1;
        if (on_command)
            on_command(command);
        if (command.write) {
            writing_ = true;
            write_port_ = port;
            write_address_ = command.address;
            write_left_ = command.length;
            write_command_ = index;
            write_started_ = false;
            write_wait_ = 0;
            refused_ = false;
        } else {
            ReadBurst burst{port, command.address, command.length, 0};
            uint64_t ready = cycle_ + uint64_t(between(read_latency_min, read_latency_max));
            burst.ready = std::max(ready, reads_.empty() ? 0 : reads_.back().ready);
            burst.error_word = read_error ? read_error(port, command.address, command.length) : -1;
            reads_.push_back(burst);
            in_flight[port] += command.length;
            most_in_flight[port] = std::max(most_in_flight[port], in_flight[port]);
        }
    }

    // a write master holds the whole burst, so after its first word one follows every cycle
    void accept_write_word(bool word_moves, uint64_t data)
    {
        if (!writing_)
            return;
        if (!word_moves) {
            if (write_started_ || ++write_wait_ > 2) {
                write_gap_faults++;
                if (write_gap_faults <= 4)
                    std::printf("cycle %llu: port %d write burst without a word this cycle\n",
                                (unsigned long long)cycle_, write_port_);
            }
            return;
        }
        write_started_ = true;
        if (on_write_word)
            on_write_word(write_port_, write_address_, data);
        memory[write_address_ / 8] = data;
        write_address_ += 8;
        if (--write_left_ == 0) {
            writing_ = false;
            const Command& command = commands[write_command_];
            bool error = write_error && write_error(command.port, command.address, command.length);
            uint64_t ready = cycle_ + uint64_t(between(token_delay_min, token_delay_max));
            ready = std::max(ready, tokens_.empty() ? 0 : tokens_.back().ready);
            tokens_.push_back(Token{command.port, ready, error, write_command_});
        }
    }

    static constexpr int fastest_access = 6, slowest_access = 21, slowest_after_reset = 44;

    void watch_register_port(bool in_reset, bool done, uint32_t rdata)
    {
        Vdma_engine& top = *top_;
        bool valid = top.cfg_valid;
        if (!in_reset && reset_before_)
            release_cycle_ = cycle_;
        reset_before_ = in_reset;

        // a request starts with cfg_valid high after a low cycle or after an answer
        if (valid && (!valid_before_ || done_before_)) {
            request_start_ = cycle_;
            request_answered_ = false;
            request_late_ = false;
        }
        uint64_t start = std::max(request_start_, release_cycle_);
        uint64_t latest = std::max(request_start_ + slowest_access, release_cycle_ + slowest_after_reset);
        if (done) {
            answers++;
            last_answer_cycle = cycle_;
            last_answer_data = rdata;
            if (!valid_before_ || request_answered_) {
                latency_fault("cfg_done without a request open in the cycle before");
            } else {
                int latency = int(cycle_ - request_start_);
                if (cycle_ < start + fastest_access || cycle_ > latest)
                    latency_fault("cfg_done " + std::to_string(latency) + " cycles after the request");
            }
            request_answered_ = true;
        } else if (valid && !request_answered_ && !request_late_ && cycle_ > latest && !in_reset) {
            request_late_ = true;
            latency_fault("no cfg_done " + std::to_string(cycle_ - request_start_) + " cycles after the request");
        }
        valid_before_ = valid;
        done_before_ = done;
    }

    void latency_fault(const std::string& what)
    {
        latency_faults++;
        if (latency_faults <= 4)
            std::printf("cycle %llu: %s (channel %d offset 0x%02x)\n", (unsigned long long)cycle_, what.c_str(),
                        top_->cfg_addr >> 8, top_->cfg_addr & 0xFF);
    }

    void watch_trace()
    {
        Vdma_engine& top = *top_;
        uint8_t valid = top.trace_valid;
        if (!valid)
            return;
        if (valid & (valid - 1))
            trace_fault("events on sources 0x" + std::to_string(valid) + " in one cycle");
        int code = int(get_bits(uint64_t(top.trace_code), 0, 3));
        uint32_t payload = uint32_t(get_bits(top.trace_payload, 0, 24));
        for (int source = 1; source < channels; source++)
            if (int(get_bits(uint64_t(top.trace_code), 3 * source, 3)) != code ||
                uint32_t(get_bits(top.trace_payload, 24 * source, 24)) != payload)
                trace_fault("trace code and payload buses differ");
        for (int source = 0; source < channels; source++) {
            if (!bit(valid, source))
                continue;
            if (code < 1 || code > 5)
                trace_fault("code " + std::to_string(code) + " on source " + std::to_string(source));
            if (last_event_[source] && cycle_ < last_event_[source] + 8)
                trace_fault("events of source " + std::to_string(source) + " " +
                            std::to_string(cycle_ - last_event_[source]) + " cycles apart");
            last_event_[source] = cycle_;
            events.push_back(Event{cycle_, source, code, payload});
        }
    }

    void trace_fault(const std::string& what)
    {
        trace_faults++;
        if (trace_faults <= 4)
            std::printf("cycle %llu: %s\n", (unsigned long long)cycle_, what.c_str());
    }

public:
    // a request driven cycle by cycle: cfg_valid stays high until cfg_done or withdraw()
    void begin_request(bool write, int channel, uint32_t offset, uint32_t value)
    {
        Vdma_engine& top = *top_;
        top.cfg_valid = 1;
        top.cfg_write = write;
        top.cfg_addr = uint16_t(0x100 * channel + offset);
        top.cfg_wdata = value;
        cfg_open_ = true;
        cfg_first_cycle_ = true;
    }
    void withdraw()
    {
        top_->cfg_valid = 0;
        cfg_open_ = false;
    }
    bool request_open() const { return cfg_open_; }

private:
    uint32_t access(bool write, int channel, uint32_t offset, uint32_t value, bool* error)
    {
        Vdma_engine& top = *top_;
        begin_request(write, channel, offset, value);
        for (int i = 0; i < 5000 && cfg_open_; i++)
            cycle();
        if (cfg_open_) {
            handshake_faults++;
            std::printf("cycle %llu: no cfg_done for %s of channel %d offset 0x%02x\n", (unsigned long long)cycle_,
                        write ? "write" : "read", channel, offset);
            top.cfg_valid = 0;
            cfg_open_ = false;
            cycle();
        }
        if (error)
            *error = cfg_error_;
        else if (cfg_error_) {
            handshake_faults++;
            std::printf("cycle %llu: cfg error on %s of channel %d offset 0x%02x\n", (unsigned long long)cycle_,
                        write ? "write" : "read", channel, offset);
        }
        return cfg_result_;
    }

    VerilatedContext context_;
    std::unique_ptr<Vdma_engine> top_;
    std::mt19937 random_;
    Plants plants_;
    uint64_t cycle_ = 0;

    std::deque<ReadBurst> reads_;
    std::deque<Token> tokens_;
    bool writing_ = false;
    int write_port_ = 0;
    uint32_t write_address_ = 0;
    int write_left_ = 0;
    size_t write_command_ = 0;
    bool write_started_ = false;
    int write_wait_ = 0;
    bool refused_ = false;
    int round_robin_ = 0;

    uint8_t previous_core_wr_valid_ = 0, core_wr_moved_ = 0;
    bool previous_host_wr_valid_ = false, host_wr_moved_ = false;
    bool hold_valid_[6] = {};
    uint64_t hold_data_[6] = {};
    bool previous_core_reset_ = false;

    bool cfg_open_ = false;
    bool valid_before_ = false, done_before_ = false, reset_before_ = true;
    uint64_t request_start_ = 0, release_cycle_ = 0;
    bool request_answered_ = true, request_late_ = false;
    uint64_t last_event_[channels] = {};
    bool started_[channels] = {};
    uint64_t presented_[channels] = {};
    uint64_t moved_[channels] = {};
    bool cfg_first_cycle_ = false;
    uint32_t cfg_result_ = 0;
    bool cfg_error_ = false;
};

// lists, expected streams and the checks that read them back
class Lists {
public:
    Lists(Bench& bench, uint32_t seed, const Plants& plants) : bench_(bench), random_(seed), plants_(plants)
    {
        bench_.on_command = [this](const Bench::Command& command) { watch(command); };
        bench_.on_write_word = [this](int port, uint32_t address, uint64_t data) { watch_word(port, address, data); };
    }

    uint32_t next_descriptor = descriptor_region;
    uint32_t next_data = 0x00100000;

    uint32_t allocate_descriptor()
    {
        uint32_t address = next_descriptor;
        next_descriptor += 32;
        return address;
    }

    // data buffer at an awkward offset so bursts split at 256 bytes and at 4 KB
    uint32_t allocate_data(uint32_t bytes)
    {
        uint32_t address = next_data + 8 * uint32_t(std::uniform_int_distribution<int>(1, 511)(random_));
        next_data = (address + bytes + 0xFFFF) & ~0xFFFFu;
        return address;
    }

    uint32_t random_length(int max_words)
    {
        return 8 * uint32_t(std::uniform_int_distribution<int>(1, max_words)(random_));
    }

    // builds a chain; each entry gives length and control, addresses are allocated here
    std::vector<uint32_t> chain(int channel, const std::vector<std::pair<uint32_t, uint32_t>>& shape, bool ring,
                                uint32_t tag_base = 0x100)
    {
        std::vector<uint32_t> addresses;
        for (size_t i = 0; i < shape.size(); i++)
            addresses.push_back(allocate_descriptor());
        for (size_t i = 0; i < shape.size(); i++) {
            Descriptor d;
            d.length = shape[i].first;
            d.control = shape[i].second;
            bool stream_to_memory = channel == 4 || channel == 5 || (channel == host_channel && (d.control & to_memory));
            uint32_t data = allocate_data(d.length);
            (stream_to_memory ? d.write : d.read) = data;
            d.next = i + 1 < shape.size() ? addresses[i + 1] : ring ? addresses[0] : allocate_descriptor();
            d.tag = tag_base + uint32_t(i);
            bench_.put_descriptor(addresses[i], d);
            owner_[addresses[i]] = channel;
        }
        return addresses;
    }

    Descriptor read_descriptor(uint32_t address) const
    {
        Descriptor d;
        d.read = bench_.peek32(address);
        d.write = bench_.peek32(address + 4);
        d.length = bench_.peek32(address + 8);
        d.next = bench_.peek32(address + 12);
        d.tag = bench_.peek32(address + 0x18);
        d.control = bench_.peek32(address + 0x1C);
        return d;
    }
    uint32_t actual(uint32_t address) const { return bench_.peek32(address + 0x10); }
    uint32_t status(uint32_t address) const { return bench_.peek32(address + 0x14); }

    std::vector<uint64_t> data_of(uint32_t address, uint32_t bytes) const
    {
        std::vector<uint64_t> words;
        for (uint32_t offset = 0; offset < bytes; offset += 8)
            words.push_back(bench_.peek((address + offset) / 8));
        return words;
    }

    // expected stream of descriptors run in this order
    std::vector<uint64_t> stream_of(const std::vector<uint32_t>& run) const
    {
        std::vector<uint64_t> words;
        for (uint32_t address : run) {
            Descriptor d = read_descriptor(address);
            auto part = data_of(d.read, d.length);
            words.insert(words.end(), part.begin(), part.end());
        }
        if (plants_.stream && !words.empty())
            words[words.size() / 2] ^= 1;
        return words;
    }

    std::vector<uint64_t> random_words(size_t count)
    {
        std::vector<uint64_t> words(count);
        for (auto& word : words)
            word = (uint64_t(random_()) << 32) | random_();
        return words;
    }

    void start(int channel, uint32_t first)
    {
        bench_.reg_write(channel, dma_control, 0);
        bench_.reg_write(channel, dma_next, first);
        bench_.reg_write(channel, dma_control, run);
    }

    bool wait_count(int channel, uint32_t count, uint64_t limit)
    {
        return bench_.run_until([&] { return bench_.reg_read(channel, dma_desc_count) >= count; }, limit);
    }

    void check_done(uint32_t address, const char* what)
    {
        Descriptor d = read_descriptor(address);
        uint32_t expected_actual = plants_.status ? d.length - 8 : d.length;
        bool ok = status(address) == status_done && actual(address) == expected_actual;
        CHECK(ok);
        if (!ok)
            std::printf("%s: descriptor 0x%08x status 0x%x actual %u, length %u\n", what, address, status(address),
                        actual(address), d.length);
    }

    void check_error(uint32_t address, int code, const char* what)
    {
        uint32_t value = status(address);
        bool ok = (value & status_error) && ((value >> 4) & 15) == uint32_t(code) && !(value & status_done);
        CHECK(ok);
        if (!ok)
            std::printf("%s: descriptor 0x%08x status 0x%x, expected error code %d\n", what, address, value, code);
    }

    bool owned_bit(uint32_t address) const { return read_descriptor(address).control & owned; }

    // frame pairs completed by channels 4 and 5, as seen from their write-backs
    int frame_pairs() const
    {
        return std::min(end_of_frames_[4], end_of_frames_[5]) - (plants_.release ? 1 : 0);
    }
    void set_frame(uint32_t address, int frame) { frame_of_[address] = frame; }

    uint64_t write_back_faults = 0, release_faults = 0, range_faults = 0, descriptor_word_faults = 0;
    std::map<uint32_t, int> write_backs;
    struct WriteBack {
        uint64_t cycle;
        int port;
        uint32_t descriptor, actual, status;
    };
    std::vector<WriteBack> write_back_words;
    uint64_t bytes_written_back[channels] = {};
    uint32_t descriptors_written_back[channels] = {};
    int end_of_frames(int channel) const { return end_of_frames_[channel]; }
    std::map<uint32_t, int> releases;

private:
    // every command the engine issues, against the descriptors the bench wrote
    void watch(const Bench::Command& command)
    {
        if (command.address >= descriptor_region) {
            uint32_t offset = command.address % 32;
            uint32_t descriptor = command.address - offset;
            if (!command.write)
                return;
            if (offset == 0x10 && command.length == 1) {
                write_backs[descriptor]++;
                check_tokens(command, descriptor);
            } else if (offset == 0x18 && command.length == 1) {
                releases[descriptor]++;
                check_release(command, descriptor);
            } else {
                range_faults++;
                std::printf("port %d writes %d words at 0x%08x in the descriptor area\n", command.port,
                            command.length, command.address);
            }
            return;
        }
        for (const auto& range : ranges_[command.port])
            if (command.address >= range.first && command.address + 8 * uint32_t(command.length) <= range.second)
                return;
        range_faults++;
        if (range_faults <= 4)
            std::printf("port %d %s of %d words at 0x%08x lies outside every buffer of its descriptors\n",
                        command.port, command.write ? "write" : "read", command.length, command.address);
    }

    // every data write of the descriptor must have its token before the write-back is issued
    void check_tokens(const Bench::Command& write_back, uint32_t descriptor)
    {
        Descriptor d = read_descriptor(descriptor);
        bool stream_to_memory = write_back.port == 4 || write_back.port == 5 ||
                                (write_back.port == host_channel && (d.control & to_memory));
        if (!stream_to_memory)
            return;
        for (const auto& command : bench_.all_commands()) {
            if (command.port != write_back.port || !command.write || command.address >= descriptor_region)
                continue;
            if (command.address < d.write || command.address >= d.write + d.length)
                continue;
            if (!command.token) {
                write_back_faults++;
                std::printf("descriptor 0x%08x written back before the token of its burst at 0x%08x\n", descriptor,
                            command.address);
                return;
            }
        }
    }

    // write-back words as they reach memory; only an END_OF_FRAME write-back with status 0x1 completes a frame
    // each descriptor word is its own: status and actual bytes at 0x10, and at 0x18 the frame tag and the
    // control word with OWNED clear, as memory holds them before the write
    void watch_word(int port, uint32_t address, uint64_t data)
    {
        if (address < descriptor_region)
            return;
        uint32_t descriptor = address - address % 32;
        Descriptor d = read_descriptor(descriptor);
        if (address % 32 == 0x18) {
            uint64_t expected = (uint64_t(d.control & 0xFE) << 32) | d.tag;
            if (data != expected && ++descriptor_word_faults <= 4)
                std::printf("port %d writes 0x%016llx at 0x%08x, expected its tag and control 0x%016llx\n", port,
                            (unsigned long long)data, address, (unsigned long long)expected);
            return;
        }
        if (address % 32 != 0x10)
            return;
        uint32_t actual = uint32_t(data);
        uint32_t status = uint32_t(data >> 32);
        uint32_t code = (status >> 4) & 15;
        bool status_ok = status == status_done || (status == (status_error | code << 4) && code >= 1 && code <= 5);
        if ((!status_ok || actual > d.length || actual % 8) && ++descriptor_word_faults <= 4)
            std::printf("port %d writes back status 0x%x with %u actual bytes for 0x%08x of %u bytes\n", port, status,
                        actual, descriptor, d.length);
        write_back_words.push_back(WriteBack{bench_.now(), port, descriptor, actual, status});
        bytes_written_back[port] += actual;
        descriptors_written_back[port]++;
        if ((d.control & end_of_frame) && (port == 4 || port == 5) && status == status_done)
            end_of_frames_[port]++;
    }

    void check_release(const Bench::Command& command, uint32_t descriptor)
    {
        if (command.port > 5)
            return;
        auto frame = frame_of_.find(descriptor);
        if (frame == frame_of_.end())
            return;
        if (frame->second >= frame_pairs()) {
            release_faults++;
            std::printf("channel %d clears ownership of 0x%08x (frame %d) after %d frame pairs\n", command.port,
                        descriptor, frame->second, frame_pairs());
        }
    }

public:
    void allow(int channel, uint32_t address, uint32_t bytes)
    {
        if (!(plants_.range && channel == 4))
            ranges_[channel].push_back({address, address + bytes});
    }
    void allow_chain(int channel, const std::vector<uint32_t>& chain)
    {
        for (uint32_t address : chain) {
            Descriptor d = read_descriptor(address);
            bool stream_to_memory = channel == 4 || channel == 5 || (channel == host_channel && (d.control & to_memory));
            allow(channel, stream_to_memory ? d.write : d.read, d.length);
        }
    }

private:
    Bench& bench_;
    std::mt19937 random_;
    Plants plants_;
    std::map<uint32_t, int> owner_;
    std::map<uint32_t, int> frame_of_;
    std::vector<std::pair<uint32_t, uint32_t>> ranges_[channels];
    int end_of_frames_[channels] = {};
};

static void report_stream(const std::vector<uint64_t>& got, const std::vector<uint64_t>& expected, const char* what)
{
    if (got == expected)
        return;
    size_t first = 0;
    while (first < got.size() && first < expected.size() && got[first] == expected[first])
        first++;
    std::printf("%s: %zu words, expected %zu, first difference at word %zu\n", what, got.size(), expected.size(), first);
}

static void check_monitors(Bench& bench, Lists& lists)
{
    CHECK_EQUAL(bench.burst_faults, uint64_t(0));
    CHECK_EQUAL(bench.write_gap_faults, uint64_t(0));
    CHECK_EQUAL(bench.reset_faults, uint64_t(0));
    CHECK_EQUAL(bench.handshake_faults, uint64_t(0));
    CHECK_EQUAL(lists.write_back_faults, uint64_t(0));
    CHECK_EQUAL(lists.release_faults, uint64_t(0));
    CHECK_EQUAL(lists.range_faults, uint64_t(0));
    CHECK_EQUAL(lists.descriptor_word_faults, uint64_t(0));
    CHECK_EQUAL(bench.latency_faults, uint64_t(0));
    CHECK_EQUAL(bench.trace_faults, uint64_t(0));

    // each test answers for its own faults
    bench.burst_faults = bench.write_gap_faults = bench.reset_faults = bench.handshake_faults = 0;
    bench.latency_faults = bench.trace_faults = 0;
    lists.write_back_faults = lists.release_faults = lists.range_faults = lists.descriptor_word_faults = 0;
}


void review_cases(uint32_t seed, const Plants& plants);
