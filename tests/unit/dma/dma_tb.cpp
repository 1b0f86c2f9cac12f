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
};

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
    };
    std::vector<Command> commands;
    uint64_t burst_faults = 0, write_gap_faults = 0, ordering_faults = 0, reset_faults = 0, handshake_faults = 0;
    int most_in_flight[channels] = {};
    int in_flight[channels] = {};
    std::function<void(const Command&)> on_command;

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

    void set_sys_reset(bool asserted) { top_->rst_sys_n = !asserted; }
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

    void cycle()
    {
        Vdma_engine& top = *top_;
        bool in_reset = !top.rst_sys_n;
        bool core_reset = top.core_in_reset;

        // stream inputs
        uint8_t core_rd_ready = 0;
        for (int c = 0; c < 4; c++)
            if (!core_reset && !sink_held[c] && !chance(sink_stall[c]))
                core_rd_ready |= uint8_t(1u << c);
        top.core_rd_ready = core_rd_ready;
        top.display_ready = !sink_held[display_channel] && !chance(sink_stall[display_channel]);
        top.host_rd_ready = !sink_held[host_channel] && !chance(sink_stall[host_channel]);

        uint8_t core_wr_valid = 0;
        for (int c = 4; c < 6; c++) {
            int index = c - 4;
            bool keep = bit(previous_core_wr_valid_, index) && !bit(core_wr_moved_, index);
            bool offer = !core_reset && !to_send[c].empty() && (keep || !chance(source_gap[c]));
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

        // one grant a cycle, display first, then round robin
        uint8_t cmd_valid = top.mp_cmd_valid;
        int grant = -1;
        if (!writing_ && !in_reset && !chance(command_stall) && reads_.size() < 16) {
            if (bit(cmd_valid, display_channel)) {
                grant = display_channel;
            } else {
                for (int step = 0; step < channels && grant < 0; step++) {
                    int port = (round_robin_ + step) % channels;
                    if (port != display_channel && bit(cmd_valid, port))
                        grant = port;
                }
            }
        }
        if (grant >= 0)
            top.mp_cmd_ready = uint8_t(1u << grant);
        top.eval();

        // sample this cycle's handshakes
        bool write_word = writing_ && bit(top.mp_wr_valid, write_port_) && bit(top.mp_wr_ready, write_port_);
        uint64_t write_data = write_word ? get_bits(top.mp_wr_data, 64 * write_port_, 64) : 0;
        Command command{cycle_, grant, false, 0, 0};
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

        top.clk_sys = 1;
        top.eval();
        cycle_++;

        // streams
        for (int c = 0; c < 4; c++)
            if (bit(core_rd_moved, c))
                received[c].push_back(core_rd_data[c]);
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

    uint32_t access(bool write, int channel, uint32_t offset, uint32_t value, bool* error)
    {
        Vdma_engine& top = *top_;
        top.cfg_valid = 1;
        top.cfg_write = write;
        top.cfg_addr = uint16_t(0x100 * channel + offset);
        top.cfg_wdata = value;
        cfg_open_ = true;
        cfg_first_cycle_ = true;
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

    uint64_t write_back_faults = 0, release_faults = 0, range_faults = 0;
    std::map<uint32_t, int> write_backs;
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
                Descriptor d = read_descriptor(descriptor);
                if ((d.control & end_of_frame) && (command.port == 4 || command.port == 5))
                    end_of_frames_[command.port]++;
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

    // each test answers for its own faults
    bench.burst_faults = bench.write_gap_faults = bench.reset_faults = bench.handshake_faults = 0;
    lists.write_back_faults = lists.release_faults = lists.range_faults = 0;
}

int main(int argc, char** argv)
{
    uint32_t seed = 1;
    Plants plants;
    int fifo_words = 0;
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        if (option == "--seed" && i + 1 < argc) {
            seed = uint32_t(std::stoul(argv[++i]));
        } else if (option == "--fifo-words" && i + 1 < argc) {
            fifo_words = std::stoi(argv[++i]);
        } else if (option == "--plant" && i + 1 < argc) {
            std::string name = argv[++i];
            if (name == "stream") plants.stream = true;
            else if (name == "burst") plants.burst = true;
            else if (name == "token") plants.token = true;
            else if (name == "status") plants.status = true;
            else if (name == "waiting") plants.waiting = true;
            else if (name == "release") plants.release = true;
            else if (name == "gap") plants.gap = true;
            else if (name == "range") plants.range = true;
            else if (name == "hold") plants.hold = true;
            else {
                std::printf("unknown plant %s\n", name.c_str());
                return 2;
            }
        } else if (option.rfind("+verilator", 0) != 0) {
            std::printf("unknown option %s\n", option.c_str());
            return 2;
        }
    }

    auto bench = std::make_unique<Bench>(seed, plants);
    auto lists = std::make_unique<Lists>(*bench, seed, plants);
    std::mt19937 random(seed);

    tally::run("reset values", [&] {
        for (int c = 0; c < channels; c++) {
            uint32_t status = bench->reg_read(c, dma_status);
            CHECK_EQUAL(status & (status_busy | status_halted), 0u);
            CHECK_EQUAL(bench->reg_read(c, dma_desc_count), 0u);
            CHECK_EQUAL(bench->reg_read(c, dma_byte_count), 0u);
        }
        check_monitors(*bench, *lists);
    });

    // one frame of three descriptors on every memory-to-stream channel, ending the chain
    tally::run("linear lists, memory to stream", [&] {
        std::vector<uint32_t> heads[channels];
        for (int c : {0, 1, 2, 3, 6}) {
            heads[c] = lists->chain(c, {{lists->random_length(40), owned | start_of_frame},
                                        {lists->random_length(700), owned},
                                        {lists->random_length(300), owned | end_of_frame | end_of_chain}},
                                    false, 0x100 * uint32_t(c + 1));
            lists->allow_chain(c, heads[c]);
            for (uint32_t address : heads[c])
                lists->set_frame(address, 0);
            bench->received[c].clear();
            lists->start(c, heads[c][0]);
        }
        for (int c : {0, 1, 2, 3, 6}) {
            CHECK(lists->wait_count(c, 3, 200000));
            auto expected = lists->stream_of(heads[c]);
            bench->run_until([&] { return bench->received[c].size() >= expected.size(); }, 20000);
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected, ("channel " + std::to_string(c)).c_str());
            for (uint32_t address : heads[c])
                lists->check_done(address, "memory to stream");
            uint32_t status = bench->reg_read(c, dma_status);
            bool waiting = plants.waiting ? !(status & status_waiting) : (status & status_waiting);
            CHECK(waiting);
            CHECK_EQUAL(status & (status_busy | status_halted), 0u);
            uint32_t bytes = 0;
            for (uint32_t address : heads[c])
                bytes += lists->read_descriptor(address).length;
            CHECK_EQUAL(bench->reg_read(c, dma_byte_count), bytes);
            CHECK_EQUAL(bench->reg_read(c, dma_last_status), status_done);
            CHECK_EQUAL(bench->reg_read(c, dma_frame_tag), 0x100u * uint32_t(c + 1) + 2);
        }
        bench->run(2000);
        CHECK(!lists->owned_bit(heads[6][0]));
        for (int c : {0, 1, 2, 3})
            CHECK(lists->owned_bit(heads[c][0]));
        check_monitors(*bench, *lists);
    });

    tally::run("linear lists, stream to memory", [&] {
        std::vector<uint32_t> heads[channels];
        std::vector<uint64_t> sent[channels];
        for (int c : {4, 5}) {
            heads[c] = lists->chain(c, {{lists->random_length(64), owned | start_of_frame},
                                        {lists->random_length(600), owned},
                                        {lists->random_length(200), owned | end_of_frame | end_of_chain}},
                                    false, 0x100 * uint32_t(c + 1));
            lists->allow_chain(c, heads[c]);
            for (uint32_t address : heads[c])
                lists->set_frame(address, 0);
            uint32_t bytes = 0;
            for (uint32_t address : heads[c])
                bytes += lists->read_descriptor(address).length;
            sent[c] = lists->random_words(bytes / 8);
            bench->to_send[c].assign(sent[c].begin(), sent[c].end());
            lists->start(c, heads[c][0]);
        }
        for (int c : {4, 5}) {
            CHECK(lists->wait_count(c, 3, 200000));
            std::vector<uint64_t> stored;
            for (uint32_t address : heads[c]) {
                Descriptor d = lists->read_descriptor(address);
                auto part = lists->data_of(d.write, d.length);
                stored.insert(stored.end(), part.begin(), part.end());
                lists->check_done(address, "stream to memory");
            }
            CHECK(stored == sent[c]);
            report_stream(stored, sent[c], ("channel " + std::to_string(c) + " memory").c_str());
            CHECK(bench->to_send[c].empty());
        }
        CHECK_EQUAL(uint32_t(bench->top().display_frame_tag), 0x500u + 2);

        // the frame pair is done, so channels 0 to 5 return every descriptor of it
        bench->run(5000);
        for (auto& entry : lists->releases)
            (void)entry;
        int returned = 0;
        for (int c = 0; c < 6; c++)
            for (uint32_t address = descriptor_region; address < lists->next_descriptor; address += 32)
                returned += lists->releases.count(address);
        CHECK(returned >= 18);
        check_monitors(*bench, *lists);
    });

    tally::run("channel 7 lists in both directions", [&] {
        auto head = lists->chain(host_channel, {{lists->random_length(100), owned | to_memory},
                                                {lists->random_length(100), owned},
                                                {lists->random_length(33), owned | to_memory | end_of_chain}},
                                 false, 0x700);
        lists->allow_chain(host_channel, head);
        Descriptor first = lists->read_descriptor(head[0]);
        Descriptor last = lists->read_descriptor(head[2]);
        auto words_in = lists->random_words((first.length + last.length) / 8);
        bench->to_send[host_channel].assign(words_in.begin(), words_in.end());
        bench->received[host_channel].clear();
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        lists->start(host_channel, head[0]);
        CHECK(lists->wait_count(host_channel, count + 3, 200000));
        auto stored = lists->data_of(first.write, first.length);
        auto tail = lists->data_of(last.write, last.length);
        stored.insert(stored.end(), tail.begin(), tail.end());
        CHECK(stored == words_in);
        auto expected = lists->stream_of({head[1]});
        bench->run_until([&] { return bench->received[host_channel].size() >= expected.size(); }, 20000);
        CHECK(bench->received[host_channel] == expected);
        report_stream(bench->received[host_channel], expected, "channel 7 read");
        for (uint32_t address : head)
            lists->check_done(address, "channel 7");
        bench->run(1000);
        for (uint32_t address : head)
            CHECK(!lists->owned_bit(address));
        check_monitors(*bench, *lists);
    });

    tally::run("unowned descriptor and resume", [&] {
        for (int variant = 0; variant < 4; variant++) {
            int c = variant % 2 ? host_channel : 2;
            bool through_next = variant < 2;
            auto head = lists->chain(c, {{lists->random_length(50), owned | start_of_frame | end_of_frame},
                                         {lists->random_length(50), start_of_frame | end_of_frame},
                                         {lists->random_length(50), owned | start_of_frame | end_of_frame | end_of_chain}},
                                     false, 0x900);
            lists->allow_chain(c, head);
            bench->received[c].clear();
            uint32_t count = bench->reg_read(c, dma_desc_count);
            lists->start(c, head[0]);
            CHECK(lists->wait_count(c, count + 1, 100000));
            bench->run(3000);
            // WAITING holds steadily while the channel polls the unowned descriptor
            int waiting_reads = 0;
            for (int sample = 0; sample < 32; sample++) {
                uint32_t status = bench->reg_read(c, dma_status);
                waiting_reads += plants.waiting ? !(status & status_waiting) : (status & status_waiting) != 0;
                bench->run(std::uniform_int_distribution<int>(1, 40)(random));
            }
            CHECK_EQUAL(waiting_reads, 32);
            CHECK_EQUAL(bench->reg_read(c, dma_desc_count), count + 1);
            CHECK_EQUAL(lists->status(head[1]), 0u);

            // DMA_NEXT is refused while RUN is set
            uint32_t next_before = bench->reg_read(c, dma_next);
            bool refused = false;
            bench->reg_write(c, dma_next, head[2], &refused);
            CHECK(refused);
            CHECK_EQUAL(bench->reg_read(c, dma_next), next_before);

            // resume by pointing DMA_NEXT at it again, or by writing RUN again
            bench->poke32(head[1] + 0x1C, bench->peek32(head[1] + 0x1C) | owned);
            if (through_next) {
                bench->reg_write(c, dma_control, 0);
                bench->reg_write(c, dma_next, head[1]);
            }
            bench->reg_write(c, dma_control, run);
            CHECK(lists->wait_count(c, count + 3, 100000));
            auto expected = lists->stream_of(head);
            bench->run_until([&] { return bench->received[c].size() >= expected.size(); }, 20000);
            bench->run(3000);
            CHECK_EQUAL(bench->reg_read(c, dma_desc_count), count + 3);
            CHECK(bench->received[c] == expected);
            if (bench->received[c] != expected) {
                std::printf("channel %d resumed through %s, lengths", c, through_next ? "DMA_NEXT" : "RUN");
                for (uint32_t address : head)
                    std::printf(" %u", lists->read_descriptor(address).length / 8);
                std::printf("\n");
            }
            report_stream(bench->received[c], expected, "resumed channel");
        }
        check_monitors(*bench, *lists);
    });

    tally::run("ring on channel 7", [&] {
        auto ring = lists->chain(host_channel, {{lists->random_length(80), owned},
                                                {lists->random_length(80), owned},
                                                {lists->random_length(80), owned}},
                                 true, 0xA00);
        lists->allow_chain(host_channel, ring);
        bench->received[host_channel].clear();
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        lists->start(host_channel, ring[0]);
        CHECK(lists->wait_count(host_channel, count + 3, 100000));
        bench->run(3000);
        CHECK_EQUAL(bench->reg_read(host_channel, dma_desc_count), count + 3);
        CHECK(bench->reg_read(host_channel, dma_status) & status_waiting);

        // the host rearms the ring from its first descriptor with new data, once every descriptor is back
        std::vector<uint32_t> run_order = ring;
        for (int pass = 0; pass < 2; pass++) {
            bool returned = bench->run_until([&] {
                for (uint32_t address : ring)
                    if (lists->owned_bit(address))
                        return false;
                return true;
            }, 20000);
            CHECK(returned);
            for (uint32_t address : ring) {
                Descriptor d = lists->read_descriptor(address);
                for (uint32_t offset = 0; offset < d.length; offset += 8)
                    bench->memory[(d.read + offset) / 8] = (uint64_t(random()) << 32) | random();
                run_order.push_back(address);
            }
            auto expected_part = lists->stream_of(ring);
            size_t before = bench->received[host_channel].size();
            for (uint32_t address : ring)
                bench->poke32(address + 0x1C, bench->peek32(address + 0x1C) | owned);
            bench->reg_write(host_channel, dma_control, 0);
            bench->reg_write(host_channel, dma_next, ring[0]);
            bench->reg_write(host_channel, dma_control, run);
            bool counted = lists->wait_count(host_channel, count + 6 + 3 * uint32_t(pass), 100000);
            CHECK(counted);
            if (!counted) {
                std::printf("ring pass %d: DMA_STATUS 0x%x, DMA_NEXT 0x%08x, %u descriptors\n", pass,
                            bench->reg_read(host_channel, dma_status), bench->reg_read(host_channel, dma_next),
                            bench->reg_read(host_channel, dma_desc_count) - count);
                for (uint32_t address : ring)
                    std::printf("  0x%08x: status 0x%x actual %u length %u control 0x%x\n", address,
                                lists->status(address), lists->actual(address), lists->read_descriptor(address).length,
                                lists->read_descriptor(address).control);
            }
            bench->run_until([&] { return bench->received[host_channel].size() >= before + expected_part.size(); },
                             20000);
            std::vector<uint64_t> got(bench->received[host_channel].begin() + long(before),
                                      bench->received[host_channel].end());
            CHECK(got == expected_part);
            report_stream(got, expected_part, "ring pass");
        }
        check_monitors(*bench, *lists);
    });

    tally::run("self-loop on channel 7", [&] {
        uint32_t self = lists->allocate_descriptor();
        Descriptor d;
        d.length = lists->random_length(60);
        d.read = lists->allocate_data(d.length);
        d.next = self;
        d.control = owned;
        bench->put_descriptor(self, d);
        lists->allow(host_channel, d.read, d.length);
        bench->received[host_channel].clear();
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        lists->start(host_channel, self);
        std::vector<uint64_t> expected;
        for (int pass = 0; pass < 3; pass++) {
            auto words = lists->stream_of({self});
            expected.insert(expected.end(), words.begin(), words.end());
            CHECK(lists->wait_count(host_channel, count + 1 + uint32_t(pass), 50000));
            bool back = bench->run_until([&] { return !lists->owned_bit(self); }, 20000);
            CHECK(back);
            bench->run(2000);
            CHECK_EQUAL(bench->reg_read(host_channel, dma_desc_count), count + 1 + uint32_t(pass));
            CHECK(bench->reg_read(host_channel, dma_status) & status_waiting);
            if (pass == 2)
                break;
            for (uint32_t offset = 0; offset < d.length; offset += 8)
                bench->memory[(d.read + offset) / 8] = (uint64_t(random()) << 32) | random();
            bench->poke32(self + 0x1C, owned);
            bench->reg_write(host_channel, dma_control, run);
        }
        bench->run_until([&] { return bench->received[host_channel].size() >= expected.size(); }, 20000);
        CHECK(bench->received[host_channel] == expected);
        report_stream(bench->received[host_channel], expected, "self-loop");
        bench->reg_write(host_channel, dma_control, 0);
        bench->run(2000);
        check_monitors(*bench, *lists);
    });

    tally::run("pushed descriptors on channel 7", [&] {
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        size_t commands_before = bench->all_commands().size();
        bench->reg_write(host_channel, dma_control, 0);

        uint32_t target = lists->allocate_data(4096);
        lists->allow(host_channel, target, 4096);
        auto words = lists->random_words(300);
        bench->to_send[host_channel].assign(words.begin(), words.end());
        bench->reg_write(host_channel, push_write_address, target);
        bench->reg_write(host_channel, push_length, 300 * 8);
        bench->reg_write(host_channel, push_control, owned | to_memory);
        CHECK(lists->wait_count(host_channel, count + 1, 100000));
        CHECK(lists->data_of(target, 300 * 8) == words);
        CHECK_EQUAL(bench->reg_read(host_channel, push_status), status_done);
        CHECK_EQUAL(bench->reg_read(host_channel, push_actual), 300u * 8);

        bench->received[host_channel].clear();
        bench->reg_write(host_channel, push_read_address, target + 8);
        bench->reg_write(host_channel, push_length, 200 * 8);
        bench->reg_write(host_channel, push_control, owned);
        CHECK(lists->wait_count(host_channel, count + 2, 100000));
        bench->run_until([&] { return bench->received[host_channel].size() >= 200; }, 20000);
        std::vector<uint64_t> expected(words.begin() + 1, words.begin() + 201);
        CHECK(bench->received[host_channel] == expected);
        CHECK_EQUAL(bench->reg_read(host_channel, push_status), status_done);
        CHECK_EQUAL(bench->reg_read(host_channel, push_actual), 200u * 8);

        int descriptor_writes = 0;
        const auto& commands = bench->all_commands();
        for (size_t i = commands_before; i < commands.size(); i++)
            descriptor_writes += commands[i].port == host_channel && commands[i].address >= descriptor_region;
        CHECK_EQUAL(descriptor_writes, 0);
        check_monitors(*bench, *lists);
    });

    tally::run("descriptor errors", [&] {
        struct Case {
            const char* name;
            int code;
            std::function<void(Descriptor&)> spoil;
        };
        std::vector<Case> cases = {
            {"read address above memory", bad_address, [](Descriptor& d) { d.read |= 0x08000000; }},
            {"read address not a multiple of 8", bad_address, [](Descriptor& d) { d.read += 4; }},
            {"zero length", zero_length, [](Descriptor& d) { d.length = 0; }},
            {"next pointer not aligned", bad_next, [](Descriptor& d) { d.next += 8; d.control &= ~end_of_chain; }},
            {"next pointer above memory", bad_next, [](Descriptor& d) { d.next = 0x10000000; d.control &= ~end_of_chain; }},
        };
        for (const Case& item : cases) {
            for (int c : {1, host_channel}) {
                auto head = lists->chain(c, {{lists->random_length(20), owned | start_of_frame | end_of_frame},
                                             {lists->random_length(20), owned | start_of_frame | end_of_frame | end_of_chain}},
                                         false, 0xB00);
                Descriptor d = lists->read_descriptor(head[0]);
                lists->allow(c, d.read, d.length);
                item.spoil(d);
                d.control |= owned;
                bench->put_descriptor(head[0], d);
                uint32_t count = bench->reg_read(c, dma_desc_count);
                lists->start(c, head[0]);
                bench->run(4000);
                lists->check_error(head[0], item.code, item.name);
                uint32_t status = bench->reg_read(c, dma_status);
                CHECK(status & status_halted);
                CHECK_EQUAL((status >> 8) & 0xFF, uint32_t(item.code));
                CHECK_EQUAL(lists->status(head[1]), 0u);
                CHECK(bench->reg_read(c, dma_desc_count) <= count + 1);
                bench->reg_write(c, dma_control, clear_error);
                bench->run(200);
                CHECK(!(bench->reg_read(c, dma_status) & status_halted));
                bench->reg_write(c, dma_control, 0);
                bench->received[c].clear();
            }
        }
        check_monitors(*bench, *lists);
    });

    tally::run("memory errors", [&] {
        // read word error on channel 1
        auto head = lists->chain(1, {{lists->random_length(200), owned | start_of_frame | end_of_frame},
                                     {lists->random_length(20), owned | start_of_frame | end_of_frame | end_of_chain}},
                                 false, 0xC00);
        lists->allow_chain(1, head);
        Descriptor d = lists->read_descriptor(head[0]);
        bool injected = false;
        bench->read_error = [&](int port, uint32_t address, int) {
            if (port != 1 || injected || address < d.read || address >= d.read + d.length)
                return -1;
            injected = true;
            return 0;
        };
        lists->start(1, head[0]);
        bench->run(20000);
        bench->read_error = nullptr;
        CHECK(injected);
        lists->check_error(head[0], memory_error, "read error");
        CHECK(bench->reg_read(1, dma_status) & status_halted);
        CHECK_EQUAL(lists->status(head[1]), 0u);
        bench->reg_write(1, dma_control, clear_error);
        bench->reg_write(1, dma_control, 0);

        // write token error on channel 7
        auto write_head = lists->chain(host_channel, {{lists->random_length(100), owned | to_memory},
                                                      {lists->random_length(20), owned | to_memory | end_of_chain}},
                                       false, 0xC80);
        lists->allow_chain(host_channel, write_head);
        Descriptor w = lists->read_descriptor(write_head[0]);
        auto words = lists->random_words((w.length + lists->read_descriptor(write_head[1]).length) / 8);
        bench->to_send[host_channel].assign(words.begin(), words.end());
        bool spoiled = false;
        bench->write_error = [&](int port, uint32_t address, int) {
            if (port != host_channel || spoiled || address < w.write || address >= w.write + w.length)
                return false;
            spoiled = true;
            return true;
        };
        lists->start(host_channel, write_head[0]);
        bench->run(20000);
        bench->write_error = nullptr;
        CHECK(spoiled);
        lists->check_error(write_head[0], memory_error, "write token error");
        CHECK(bench->reg_read(host_channel, dma_status) & status_halted);
        bench->reg_write(host_channel, dma_control, clear_error);
        bench->reg_write(host_channel, dma_control, 0);
        bench->to_send[host_channel].clear();
        bench->received[1].clear();
        check_monitors(*bench, *lists);
    });

    tally::run("stalled consumer and burst credits", [&] {
        std::vector<uint32_t> heads[channels];
        for (int c : {0, 1, 2, 3, 6}) {
            heads[c] = lists->chain(c, {{8 * 2048, owned | start_of_frame},
                                        {8 * 2048, owned | end_of_frame | end_of_chain}},
                                    false, 0xD00);
            lists->allow_chain(c, heads[c]);
            bench->received[c].clear();
        }
        bench->sink_held[2] = true;
        for (int c : {0, 1, 2, 3, 6})
            lists->start(c, heads[c][0]);
        bool others = bench->run_until([&] {
            for (int c : {0, 1, 3, 6})
                if (bench->received[c].size() < 4096)
                    return false;
            return true;
        }, 100000);
        CHECK(others);
        std::printf("channel 2 held: %zu words taken, at most %d words in flight\n", bench->received[2].size(),
                    bench->most_in_flight[2]);
        CHECK(bench->received[2].empty());
        if (fifo_words > 0)
            CHECK(bench->most_in_flight[2] <= fifo_words);
        bench->sink_held[2] = false;
        bench->run_until([&] { return bench->received[2].size() >= 4096; }, 100000);
        for (int c : {0, 1, 2, 3, 6}) {
            auto expected = lists->stream_of(heads[c]);
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected, ("credit channel " + std::to_string(c)).c_str());
        }
        check_monitors(*bench, *lists);
    });

    // ring of two one-frame descriptors on each of channels 0 to 5, rearmed by the host as they come back
    tally::run("ring of two frames and rewind to stale copies", [&] {
        bench = std::make_unique<Bench>(seed + 1, plants);
        lists = std::make_unique<Lists>(*bench, seed + 1, plants);
        const int frames = 5;
        const uint32_t frame_bytes = 8 * 600;
        std::vector<uint32_t> ring[channels];
        std::map<uint32_t, int> armed_frame;
        std::vector<uint64_t> expected[channels];
        for (int c = 0; c < 6; c++) {
            ring[c] = lists->chain(c, {{frame_bytes, owned | start_of_frame | end_of_frame},
                                       {frame_bytes, owned | start_of_frame | end_of_frame}},
                                   true, 0x1000 * uint32_t(c));
            for (int i = 0; i < 2; i++) {
                lists->set_frame(ring[c][size_t(i)], i);
                armed_frame[ring[c][size_t(i)]] = i;
                Descriptor d = lists->read_descriptor(ring[c][size_t(i)]);
                lists->allow(c, c < 4 ? d.read : d.write, frame_bytes);
            }
            if (c < 4)
                expected[c] = lists->stream_of(ring[c]);
            else
                for (int f = 0; f < frames; f++) {
                    auto words = lists->random_words(frame_bytes / 8);
                    expected[c].insert(expected[c].end(), words.begin(), words.end());
                }
            if (c >= 4)
                bench->to_send[c].assign(expected[c].begin(), expected[c].end());
        }
        for (int c : {4, 5, 0, 1, 2, 3})
            lists->start(c, ring[c][0]);

        // rearm a descriptor with the next frame it carries once it comes back
        int stale_runs = 0;
        uint64_t polls = 0;
        bool finished = bench->run_until([&] {
            for (int c = 0; c < 6; c++)
                for (int i = 0; i < 2; i++) {
                    uint32_t address = ring[c][size_t(i)];
                    if (lists->owned_bit(address) || armed_frame[address] + 2 >= frames)
                        continue;
                    int frame = armed_frame[address] + 2;
                    armed_frame[address] = frame;
                    lists->set_frame(address, frame);
                    Descriptor d = lists->read_descriptor(address);
                    if (c < 4) {
                        d.read = lists->allocate_data(frame_bytes);
                        lists->allow(c, d.read, frame_bytes);
                        for (uint32_t offset = 0; offset < frame_bytes; offset += 8)
                            bench->memory[(d.read + offset) / 8] = (uint64_t(random()) << 32) | random();
                    } else {
                        d.write = lists->allocate_data(frame_bytes);
                        lists->allow(c, d.write, frame_bytes);
                    }
                    d.tag = 0x1000 * uint32_t(c) + uint32_t(frame);
                    d.control |= owned;
                    bench->put_descriptor(address, d);
                    if (c < 4) {
                        auto words = lists->stream_of({address});
                        expected[c].insert(expected[c].end(), words.begin(), words.end());
                    }
                    // a channel waiting at this descriptor is told to look again
                    uint32_t status = bench->reg_read(c, dma_status);
                    if ((status & status_waiting) && bench->reg_read(c, dma_next) == address)
                        bench->reg_write(c, dma_control, run);
                }
            if (++polls % 256 != 0)
                return false;
            for (int c = 0; c < 6; c++)
                if (bench->reg_read(c, dma_desc_count) < uint32_t(frames))
                    return false;
            return true;
        }, 400000);
        CHECK(finished);
        for (int c = 0; c < 4; c++) {
            std::vector<uint64_t> want(expected[c].begin(), expected[c].begin() + long(frames * frame_bytes / 8));
            std::vector<uint64_t> got(bench->received[c].begin(),
                                      bench->received[c].begin() + long(std::min(bench->received[c].size(), want.size())));
            CHECK(got == want);
            report_stream(got, want, ("ring channel " + std::to_string(c)).c_str());
            stale_runs += got != want;
        }
        CHECK_EQUAL(stale_runs, 0);
        check_monitors(*bench, *lists);
    });

    tally::run("core reset in mid-frame", [&] {
        bench = std::make_unique<Bench>(seed + 2, plants);
        lists = std::make_unique<Lists>(*bench, seed + 2, plants);
        const uint32_t band = 8 * 400;
        std::vector<uint32_t> head[channels];
        std::vector<uint64_t> sent[channels];
        for (int c = 0; c < 6; c++) {
            head[c] = lists->chain(c, {{band, owned | start_of_frame}, {band, owned}, {band, owned | end_of_frame},
                                       {band, owned | start_of_frame}, {band, owned},
                                       {band, owned | end_of_frame | end_of_chain}},
                                   false, 0x2000 * uint32_t(c));
            lists->allow_chain(c, head[c]);
            for (size_t i = 0; i < head[c].size(); i++)
                lists->set_frame(head[c][i], int(i / 3));
            if (c >= 4) {
                sent[c] = lists->random_words(6 * band / 8);
                bench->to_send[c].assign(sent[c].begin(), sent[c].end());
            }
        }
        auto display = lists->chain(display_channel, {{8 * 4000, owned}, {8 * 4000, owned | end_of_chain}}, false, 0x6000);
        lists->allow_chain(display_channel, display);
        for (int c : {4, 5, 0, 1, 2, 3, 6})
            lists->start(c, c == display_channel ? display[0] : head[c][0]);

        // reset once inside frame 0 and once inside frame 1
        for (int reset = 0; reset < 2; reset++) {
            uint32_t frame_words = 3 * band / 8;
            size_t target = reset == 0 ? frame_words / 2 : frame_words + frame_words / 3;
            bench->run_until([&] { return sent[4].size() - bench->to_send[4].size() >= target; }, 400000);
            int head_frame = lists->frame_pairs();
            size_t display_before = bench->received[display_channel].size();
            bench->set_core_reset(true);
            bench->run(300);
            size_t display_during = bench->received[display_channel].size();
            bench->set_core_reset(false);
            CHECK(display_during > display_before);

            // the core starts the frame pair at the head again
            for (int c = 0; c < 4; c++)
                bench->received[c].clear();
            for (int c : {4, 5})
                bench->to_send[c].assign(sent[c].begin() + long(size_t(head_frame) * frame_words), sent[c].end());
            std::printf("core reset %d at frame pair %d\n", reset, head_frame);
            std::vector<uint32_t> rest[channels];
            for (int c = 0; c < 4; c++) {
                rest[c].assign(head[c].begin() + 3 * head_frame, head[c].end());
                auto expected = lists->stream_of(rest[c]);
                bench->run_until([&] { return bench->received[c].size() >= std::min<size_t>(expected.size(), 600); },
                                 200000);
                size_t compare = std::min(bench->received[c].size(), expected.size());
                std::vector<uint64_t> got(bench->received[c].begin(), bench->received[c].begin() + long(compare));
                std::vector<uint64_t> want(expected.begin(), expected.begin() + long(compare));
                CHECK(compare > 0 && got == want);
                report_stream(got, want, ("after core reset, channel " + std::to_string(c)).c_str());
            }
        }
        bool finished = bench->run_until([&] {
            for (int c = 0; c < 6; c++)
                if (!(lists->status(head[c].back()) & status_done))
                    return false;
            return bench->to_send[4].empty() && bench->to_send[5].empty();
        }, 600000);
        CHECK(finished);
        bench->run(2000);
        for (int c : {4, 5}) {
            std::vector<uint64_t> stored;
            for (uint32_t address : head[c]) {
                Descriptor d = lists->read_descriptor(address);
                auto part = lists->data_of(d.write, d.length);
                stored.insert(stored.end(), part.begin(), part.end());
                lists->check_done(address, "after core resets");
            }
            CHECK(stored == sent[c]);
            report_stream(stored, sent[c], ("after core resets, channel " + std::to_string(c) + " memory").c_str());
        }
        auto display_expected = lists->stream_of(display);
        bench->run_until([&] { return bench->received[display_channel].size() >= display_expected.size(); }, 200000);
        CHECK(bench->received[display_channel] == display_expected);
        check_monitors(*bench, *lists);
    });

    tally::run("back-to-back resets and first-cycle access", [&] {
        bench = std::make_unique<Bench>(seed + 3, plants);
        lists = std::make_unique<Lists>(*bench, seed + 3, plants);
        auto head = lists->chain(0, {{8 * 300, owned | start_of_frame | end_of_frame | end_of_chain}}, false, 0x7000);
        lists->allow_chain(0, head);
        lists->start(0, head[0]);
        bench->run(300);

        // sys reset, a second one from the first cycle after it, then a register read at once
        bench->set_sys_reset(true);
        bench->run(64);
        bench->clear_memory_port();
        bench->set_sys_reset(false);
        bench->run(1);
        bench->set_sys_reset(true);
        bench->run(64);
        bench->clear_memory_port();
        bench->set_sys_reset(false);
        bool error = true;
        CHECK_EQUAL(bench->reg_read(0, dma_desc_count, &error), 0u);
        CHECK(!error);
        CHECK_EQUAL(bench->reg_read(0, dma_control) & run, 0u);

        // core reset twice in a row, then the list runs from its start
        for (int c = 0; c < 4; c++)
            bench->received[c].clear();
        lists->start(0, head[0]);
        bench->run(100);
        bench->set_core_reset(true);
        bench->run(64);
        bench->set_core_reset(false);
        bench->run(1);
        bench->set_core_reset(true);
        bench->run(64);
        bench->set_core_reset(false);
        bench->received[0].clear();
        CHECK(lists->wait_count(0, 1, 100000));
        auto expected = lists->stream_of(head);
        bench->run_until([&] { return bench->received[0].size() >= expected.size(); }, 20000);
        CHECK(bench->received[0] == expected);
        report_stream(bench->received[0], expected, "after back-to-back core resets");
        check_monitors(*bench, *lists);
    });

    // the last ownership token of a frame pair's release walk returns in the cycle in which its channel
    // rewinds, on all six channels, and every channel must go back to the frame that is still owned
    tally::run("core_reset_while_frame_pair_completes", [&] {
        bench = std::make_unique<Bench>(seed + 4, plants);
        lists = std::make_unique<Lists>(*bench, seed + 4, plants);
        const uint32_t frame_bytes = 8 * 64;
        const uint32_t frame_words = frame_bytes / 8;
        std::vector<uint32_t> frames[channels];
        std::vector<uint64_t> sent[channels];
        std::map<uint32_t, int> walk_end;
        for (int c = 0; c < 6; c++) {
            frames[c] = lists->chain(c, {{frame_bytes, owned | start_of_frame | end_of_frame},
                                         {frame_bytes, owned | start_of_frame | end_of_frame},
                                         {frame_bytes, owned | start_of_frame | end_of_frame | end_of_chain}},
                                     false, 0x8000 + 0x100 * uint32_t(c));
            lists->allow_chain(c, frames[c]);
            for (int f = 0; f < 3; f++)
                lists->set_frame(frames[c][size_t(f)], f);
            walk_end[frames[c][0] + 0x18] = c;
            if (c >= 4)
                sent[c] = lists->random_words(3 * frame_words);
        }

        // the ownership tokens of frame 0 wait until the core reset is over, and then each returns in
        // the cycle in which its channel's rewind executes
        bool reset_over = false;
        bench->hold_token = [&](int port, uint32_t address) {
            if (!walk_end.count(address))
                return false;
            if (!reset_over)
                return true;
            if (!bit(bench->core_abort(), port))
                return false;
            return !bit(bench->rewinding(), port);
        };

        // channels 0 to 3 finish all three frames before the output of frame 0 arrives
        for (int c = 0; c < 6; c++)
            lists->start(c, frames[c][0]);
        bool read_all = bench->run_until([&] {
            for (int c = 0; c < 4; c++)
                if (bench->received[c].size() < 3 * frame_words)
                    return false;
            return true;
        }, 200000);
        for (int c = 0; c < 4; c++)
            read_all = read_all && lists->wait_count(c, 3, 20000);
        for (int c : {4, 5})
            bench->to_send[c].assign(sent[c].begin(), sent[c].begin() + frame_words);
        bool walks_waiting = bench->run_until([&] {
            for (const auto& entry : walk_end)
                if (!lists->releases.count(entry.first - 0x18))
                    return false;
            return true;
        }, 200000);
        CHECK(read_all && walks_waiting);

        // core reset while the six tokens are held
        for (int c = 0; c < 4; c++)
            bench->received[c].clear();
        bench->set_core_reset(true);
        bench->run(64);
        bench->set_core_reset(false);
        reset_over = true;
        uint64_t rewind_cycle = bench->now();
        int coincidences = 0;
        uint8_t aborting = bench->core_abort();
        bool rewound = bench->run_until([&] {
            uint8_t now = bench->core_abort();
            for (int c = 0; c < 6; c++) {
                bool fell = bit(aborting, c) && !bit(now, c);
                auto end = walk_end.find(bench->token_address);
                if (fell && bench->token_port == c && end != walk_end.end() && end->second == c)
                    coincidences++;
            }
            aborting = now;
            return (now & 0x3F) == 0;
        }, 2000);
        std::printf("core reset ends at cycle %llu, %d of 6 channels rewind with their last ownership token\n",
                    (unsigned long long)rewind_cycle, coincidences);
        CHECK(rewound);
        CHECK_EQUAL(coincidences, 6);
        bench->hold_token = nullptr;

        // the first descriptor read after the rewind is the frame head, frame 1
        bench->run(400);
        for (int c = 0; c < 6; c++) {
            uint32_t first = 0;
            for (const auto& command : bench->all_commands())
                if (command.cycle >= rewind_cycle && command.port == c && !command.write &&
                    command.address >= descriptor_region) {
                    first = command.address;
                    break;
                }
            CHECK_EQUAL(first, frames[c][1]);
            CHECK_EQUAL(bench->reg_read(c, dma_frame_head), frames[c][1]);
        }

        // frames 1 and 2 then run on every channel and come back to the host
        for (int c : {4, 5})
            bench->to_send[c].assign(sent[c].begin() + frame_words, sent[c].end());
        bool finished = bench->run_until([&] {
            for (int c = 0; c < 6; c++)
                if (!(lists->status(frames[c][2]) & status_done))
                    return false;
            return bench->to_send[4].empty() && bench->to_send[5].empty();
        }, 200000);
        CHECK(finished);
        bench->run(3000);
        for (int c = 0; c < 4; c++) {
            auto expected = lists->stream_of({frames[c][1], frames[c][2]});
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected, ("after the rewind, channel " + std::to_string(c)).c_str());
        }
        for (int c : {4, 5}) {
            std::vector<uint64_t> stored;
            for (uint32_t address : frames[c]) {
                Descriptor d = lists->read_descriptor(address);
                auto part = lists->data_of(d.write, d.length);
                stored.insert(stored.end(), part.begin(), part.end());
                lists->check_done(address, "after the rewind");
            }
            CHECK(stored == sent[c]);
        }
        for (int c = 0; c < 6; c++) {
            int still_owned = 0;
            for (uint32_t address : frames[c])
                still_owned += lists->owned_bit(address);
            CHECK_EQUAL(still_owned, 0);
            if (still_owned)
                std::printf("channel %d keeps %d descriptors owned: DMA_STATUS 0x%x, DMA_FRAME_HEAD 0x%08x, "
                            "DMA_DESC_COUNT %u\n", c, still_owned, bench->reg_read(c, dma_status),
                            bench->reg_read(c, dma_frame_head), bench->reg_read(c, dma_desc_count));
        }
        check_monitors(*bench, *lists);
    });

    // a core reset that rises while the dispatch of a slot is between its choice and its
    // execution, so the dispatch is squashed and the abort drops the slot; the frame head queued into
    // that slot after the rewind must be written back to its own address
    tally::run("core_reset_while_retire_lookup_answers", [&] {
        bench = std::make_unique<Bench>(seed + 5, plants);
        lists = std::make_unique<Lists>(*bench, seed + 5, plants);
        auto frame = lists->chain(0, {{8 * 64, owned | start_of_frame},
                                      {8 * 64, start_of_frame},
                                      {8 * 64, owned | end_of_frame | end_of_chain}},
                                  false, 0x9000);
        lists->allow_chain(0, frame);
        for (uint32_t address : frame)
            lists->set_frame(address, 0);
        bench->poke32(frame[1] + 0x1C, start_of_frame);
        lists->start(0, frame[0]);

        // the first descriptor runs alone, and the second is queued once it is owned
        bool first_back = bench->run_until([&] { return (lists->status(frame[0]) & status_done) != 0; }, 20000);
        bench->run(50);
        bench->poke32(frame[1] + 0x1C, owned);
        bool answered = bench->run_until([&] { return bench->dispatch_in(1, 0); }, 2000);
        bench->run(1);
        bool in_flight = bench->dispatch_in(2, 0);
        bench->set_core_reset(true);
        bench->run(2);
        bool coincides = answered && in_flight && bench->dispatch_in(4, 0) && bench->squashed();
        std::printf("core reset %s the dispatch of channel 0 between S1 and S4\n", coincides ? "meets" : "misses");
        CHECK(first_back && coincides);
        bench->run(61);
        bench->received[0].clear();
        bench->set_core_reset(false);
        uint64_t rewind_cycle = bench->now();

        // after the rewind the head is queued in the dropped slot and must keep its own address
        bool finished = bench->run_until([&] { return (lists->status(frame[2]) & status_done) != 0; }, 40000);
        CHECK(finished);
        uint32_t first_write_back = 0;
        for (const auto& command : bench->all_commands())
            if (command.cycle >= rewind_cycle && command.port == 0 && command.write &&
                command.address >= descriptor_region && command.address % 32 == 0x10) {
                first_write_back = command.address - 0x10;
                break;
            }
        CHECK_EQUAL(first_write_back, frame[0]);
        auto expected = lists->stream_of(frame);
        bench->run_until([&] { return bench->received[0].size() >= expected.size(); }, 20000);
        CHECK(bench->received[0] == expected);
        report_stream(bench->received[0], expected, "after the retire lookup race");
        for (uint32_t address : frame)
            lists->check_done(address, "after the retire lookup race");
        check_monitors(*bench, *lists);
    });

    return tally::finish();
}
