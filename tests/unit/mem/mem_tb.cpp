#include "Vmem_system.h"
#include "verilated.h"

#include "clocks.hpp"
#include "sdram_model.hpp"
#include "tally.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

static constexpr int ports = 8;
static constexpr int display_port = 6;
static constexpr uint32_t page_words = 512;
static constexpr int restart_mem_cycles = 64;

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

static bool bit(uint64_t vector, int index) { return (vector >> index) & 1; }

// faults planted in the bench itself, each of which one check must catch
struct Plants {
    bool data = false;        // corrupt one read expectation
    bool stray = false;       // poke a word outside every burst behind the controller's back
    bool order = false;       // expect the bursts of one port in swapped order
    bool priority = false;    // treat port 5 as the display port
    bool refresh = false;     // tighten the refresh limit of the model to two intervals
    bool efficiency = false;  // demand 99% bus efficiency
    bool lost = false;        // drop one write-done token of port 4
};

class MemoryBench {
public:
    MemoryBench(uint32_t seed, double drift) : clocks_(seed, drift), sdram_(seed)
    {
        context_.randReset(2);
        context_.randSeed(int(seed));
        top_.reset(new Vmem_system{&context_});
        mem_ = clocks_.add("mem", 125.0);
        sys_ = clocks_.add("sys", 62.5);
        Vmem_system& top = *top_;
        top.clk_mem = 0;
        top.clk_sys = 0;
        top.rst_sys_n = 0;
        top.rst_control_n = 0;
        top.rst_mem_n = 0;
        top.mem_restart = 0;
        top.cfg_valid = 0;
        top.mp_cmd_valid = 0;
        top.mp_wr_valid = 0;
        top.eval();
    }

    ~MemoryBench() { top_->final(); }

    Vmem_system& top() { return *top_; }
    SdramModel& sdram() { return sdram_; }
    double now_us() const { return clocks_.now_ps() * 1e-6; }
    uint64_t mem_edges() const { return clocks_.clock(mem_).rising_edges; }
    bool restart_active() const { return top_->mem_restart; }

    // a restart level held for a number of mem cycles, changed only right after a mem edge
    void request_restart() { restart_left_ = restart_mem_cycles; }

    // a restart that starts a given number of mem edges after the next ACTIVE at the pins
    void arm_restart(int edges_after_active)
    {
        armed_delay_ = edges_after_active;
        armed_countdown_ = -1;
        restart_edge_ = 0;
        pin_log_.clear();
        logging_ = true;
    }
    void stop_log() { logging_ = false; }

    struct PinCommand {
        uint64_t edge;
        char kind;  // A active, R read, W write, T burst terminate, P precharge, F refresh, M mode
        unsigned bank;
        unsigned address;
    };
    const std::vector<PinCommand>& pin_log() const { return pin_log_; }
    uint64_t restart_edge() const { return restart_edge_; }

    void sys_cycle()
    {
        for (;;) {
            double now = clocks_.advance(toggled_);
            Vmem_system& top = *top_;
            top.rst_control_n = top.rst_sys_n = top.rst_mem_n = now > 1e6;
            bool mem_rise = false;
            bool sys_rise = false;
            SdramPins pins;
            for (int index : toggled_) {
                if (index == mem_ && clocks_.clock(index).level) {
                    mem_rise = true;
                    pins = read_pins();
                }
                if (index == sys_ && clocks_.clock(index).level)
                    sys_rise = true;
            }
            top.clk_mem = clocks_.clock(mem_).level;
            top.clk_sys = clocks_.clock(sys_).level;
            top.eval();
            if (mem_rise && !top.rst_mem_n) {
                check_reset_pins(pins, mem_edges() > 1);
                check_reset_pins(read_pins(), true);
            }
            if (mem_rise) {
                if (trace_ && !pins.cs_n && !(pins.ras_n && pins.cas_n && pins.we_n))
                    std::printf("  edge %llu: ras %d cas %d we %d ba %u a 0x%04x dqm %x oe %x\n",
                                (unsigned long long)clocks_.clock(mem_).rising_edges, !pins.ras_n, !pins.cas_n,
                                !pins.we_n, pins.ba, pins.a, pins.dqm, pins.dq_oe);
                sdram_.rising_edge(pins, now);
                top.sdram_dq_in = sdram_.dq_in();
                log_command(pins);
                if (restart_left_ > 0) {
                    top.mem_restart = 1;
                    restart_left_--;
                } else {
                    top.mem_restart = 0;
                }
                top.eval();
            }
            if (sys_rise)
                return;
        }
    }

    uint64_t reset_samples() const { return reset_samples_; }
    uint64_t reset_faults() const { return reset_faults_; }

private:
    void log_command(const SdramPins& pins)
    {
        if (!logging_)
            return;
        static const char kinds[8] = {'M', 'F', 'P', 'A', 'W', 'R', 'T', 'N'};
        char kind = pins.cs_n ? 'N' : kinds[(!pins.ras_n ? 0 : 4) + (pins.cas_n ? 2 : 0) + (pins.we_n ? 1 : 0)];
        if (kind != 'N')
            pin_log_.push_back({mem_edges(), kind, pins.ba, pins.a});
        if (armed_delay_ < 0)
            return;
        if (kind == 'A' && armed_countdown_ < 0)
            armed_countdown_ = armed_delay_;
        if (armed_countdown_ == 0) {
            restart_left_ = restart_mem_cycles;
            restart_edge_ = mem_edges();
            armed_delay_ = -1;
        } else if (armed_countdown_ > 0) {
            armed_countdown_--;
        }
    }

    SdramPins read_pins() const
    {
        const Vmem_system& top = *top_;
        SdramPins pins;
        pins.cke = top.sdram_cke;
        pins.cs_n = top.sdram_cs_n;
        pins.ras_n = top.sdram_ras_n;
        pins.cas_n = top.sdram_cas_n;
        pins.we_n = top.sdram_we_n;
        pins.ba = top.sdram_ba;
        pins.a = top.sdram_a;
        pins.dqm = top.sdram_dqm;
        pins.dq_out = top.sdram_dq_out;
        pins.dq_oe = top.sdram_dq_oe;
        return pins;
    }

    // CKE is low for the whole reset. The ODDRX1F cells start at 0, so the
    // rest of the idle pattern is required only once clk_mem has clocked them.
    void check_reset_pins(const SdramPins& pins, bool clocked)
    {
        reset_samples_++;
        bool idle = !pins.cke;
        if (clocked)
            idle = idle && pins.cs_n && pins.ras_n && pins.cas_n && pins.we_n && pins.dqm == 0xF && pins.dq_oe == 0;
        if (idle)
            return;
        if (reset_faults_++ < 4)
            std::printf("mem edge %llu, reset held: cke %d cs_n %d ras_n %d cas_n %d we_n %d dqm %x oe %08x\n",
                        (unsigned long long)mem_edges(), pins.cke, pins.cs_n, pins.ras_n, pins.cas_n, pins.we_n,
                        pins.dqm, pins.dq_oe);
    }

    VerilatedContext context_;
    std::unique_ptr<Vmem_system> top_;
    ClockSet clocks_;
    SdramModel sdram_;
    std::vector<int> toggled_;
    int mem_ = 0, sys_ = 0;
    int restart_left_ = 0;
    int armed_delay_ = -1;
    int armed_countdown_ = -1;
    bool logging_ = false;
    uint64_t restart_edge_ = 0;
    std::vector<PinCommand> pin_log_;
    uint64_t reset_samples_ = 0;
    uint64_t reset_faults_ = 0;
    bool trace_ = getenv("MEM_TB_TRACE") != nullptr;
};

// every value a 32-bit word may hold; two only after a cut write
struct Allowed {
    uint32_t value = 0;
    uint32_t other = 0;
    bool either = false;
    bool holds(uint32_t v) const { return v == value || (either && v == other); }
};

struct Burst {
    bool write = false;
    uint32_t address = 0;
    int length = 0;
    std::vector<uint64_t> data;
    std::vector<Allowed> before;
    std::vector<Allowed> expected;
    uint64_t issued = 0;
    int returned = 0;
    bool error = false;
};

struct Mismatch {
    uint64_t cycle;
    int length;
    int port;
    uint32_t byte_address;
    uint32_t value;
    Allowed expected;
    bool flagged;
};

class Traffic {
public:
    Traffic(MemoryBench& bench, uint32_t seed, const Plants& plants)
        : bench_(bench), random_(seed), pristine_(seed), plants_(plants)
    {
        std::uniform_int_distribution<uint32_t> page(0, (SdramModel::bytes / 4096) - 1);
        for (int port = 0; port < ports; port++) {
            std::set<uint32_t> chosen;
            while (chosen.size() < 6)
                chosen.insert(page(random_));
            for (uint32_t p : chosen)
                pages_[port].push_back(p * page_words);
        }
        pages_[7].back() = (SdramModel::bytes / 4096 - 1) * page_words;
        pages_[0].front() = 0;
    }

    double load = 0.5;
    bool issuing = true;
    bool sequential = false;
    bool sequential_write = false;
    uint64_t cycle = 0;

    Allowed shadow(uint32_t byte_address) const
    {
        auto found = shadow_.find(byte_address);
        if (found != shadow_.end())
            return found->second;
        Allowed initial;
        initial.value = pristine_.peek(byte_address);
        return initial;
    }

    // drives one sys cycle of every requester and checks what comes back
    void step()
    {
        Vmem_system& top = bench_.top();

        for (int port = 0; port < ports; port++) {
            Requester& requester = requesters_[port];
            bool free = !requester.command && !requester.writing && issuing && (!sequential || port == 0);
            if (free && (force_port_ == port || chance(port == display_port ? load / 4 : load)))
                plan(port);
        }
        force_port_ = -1;

        uint64_t cmd_valid = 0, cmd_write = 0, wr_valid = 0;
        for (int port = 0; port < ports; port++) {
            Requester& requester = requesters_[port];
            if (requester.command) {
                cmd_valid |= 1u << port;
                cmd_write |= uint64_t(requester.next.write) << port;
                put_bits(top.mp_cmd_addr, 24 * port, 24, requester.next.address);
                top.mp_cmd_len = (top.mp_cmd_len & ~(uint64_t(31) << (5 * port))) |
                                 (uint64_t(requester.next.length - 1) << (5 * port));
            }
            if (requester.writing) {
                const Burst& burst = *requester.writing_burst;
                wr_valid |= 1u << port;
                uint64_t word = burst.data[size_t(requester.sent)];
                put_bits(top.mp_wr_data, 64 * port, 64, word);
            }
        }
        top.mp_cmd_valid = uint8_t(cmd_valid);
        top.mp_cmd_write = uint8_t(cmd_write);
        top.mp_wr_valid = uint8_t(wr_valid);
        top.eval();
        uint64_t cmd_fire = cmd_valid & top.mp_cmd_ready;
        uint64_t wr_fire = wr_valid & top.mp_wr_ready;

        check_arbitration(cmd_valid, cmd_fire);

        bench_.sys_cycle();
        cycle++;

        for (int port = 0; port < ports; port++) {
            Requester& requester = requesters_[port];
            if (bit(cmd_fire, port)) {
                accept(port);
                requester.command = false;
            }
            if (bit(wr_fire, port)) {
                requester.sent++;
                if (requester.sent == requester.writing_burst->length)
                    requester.writing = false;
            }
        }

        uint8_t rd_valid = top.mp_rd_valid;
        uint8_t wd_valid = top.mp_wd_valid;
        for (int port = 0; port < ports; port++) {
            if (bit(rd_valid, port))
                read_word(port, get_bits(top.mp_rd_data, 64 * port, 64), bit(top.mp_rd_last, port),
                          bit(top.mp_rd_error, port));
            if (bit(wd_valid, port) && plants_.lost && port == 4 && figures_.writes > 50 && !token_planted_)
                token_planted_ = true;
            else if (bit(wd_valid, port))
                write_done(port, bit(top.mp_wd_error, port));
        }
    }

    void force_command(int port) { force_port_ = port; }

    // one burst of a given shape, with fresh write data
    void inject(int port, bool write, uint32_t address, int length)
    {
        Requester& requester = requesters_[port];
        Burst& burst = requester.next;
        burst = Burst();
        burst.write = write;
        burst.address = address;
        burst.length = length;
        if (write)
            for (int i = 0; i < length; i++)
                burst.data.push_back(random_());
        requester.command = true;
        requester.waiting_since = cycle;
        requester.others_granted = 0;
    }

    size_t mismatch_count() const { return mismatches_.size(); }

    bool idle() const
    {
        for (const Requester& requester : requesters_)
            if (requester.command || requester.writing || !requester.reads.empty() || !requester.writes.empty())
                return false;
        return true;
    }

    int outstanding() const
    {
        int count = 0;
        for (const Requester& requester : requesters_)
            count += int(requester.reads.size() + requester.writes.size()) + requester.command;
        return count;
    }

    // cut writes may leave old or new data, so mismatches are judged once every token is in
    void judge_mismatches()
    {
        int unexplained = 0;
        for (const Mismatch& mismatch : mismatches_) {
            if (mismatch.flagged)
                continue;
            if (cut_words_.count(mismatch.byte_address) && cut_words_[mismatch.byte_address].count(mismatch.value))
                continue;
            if (unexplained++ < print_limit_)
                std::printf("cycle %llu: port %d read 0x%08x at 0x%07x in a %d-word burst, expected 0x%08x%s\n",
                            (unsigned long long)mismatch.cycle, mismatch.port, mismatch.value,
                            mismatch.byte_address, mismatch.length, mismatch.expected.value,
                            values_written_.count(mismatch.value) ? ", a value written elsewhere" : "");
        }
        CHECK_EQUAL(unexplained, 0);
        mismatches_.clear();
    }

    // whole memory against the shadow, through the backdoor
    void check_whole_memory()
    {
        int wrong = 0;
        for (uint32_t address = 0; address < SdramModel::bytes; address += 4) {
            uint32_t value = bench_.sdram().peek(address);
            Allowed expected = shadow(address);
            if (expected.holds(value))
                continue;
            if (wrong++ < 8)
                std::printf("memory 0x%07x holds 0x%08x, expected 0x%08x%s\n", address, value, expected.value,
                            shadow_.count(address) ? "" : " (never written)");
        }
        CHECK_EQUAL(wrong, 0);
    }

    struct Figures {
        uint64_t reads = 0, writes = 0, read_words = 0, write_words = 0, read_errors = 0, write_errors = 0;
        uint64_t display_grants = 0, most_wait = 0;
    };
    const Figures& figures() const { return figures_; }
    uint64_t arbitration_faults() const { return arbitration_faults_; }
    uint64_t order_faults() const { return order_faults_; }

private:
    struct Requester {
        bool command = false;
        Burst next;
        bool writing = false;
        std::shared_ptr<Burst> writing_burst;
        int sent = 0;
        std::deque<std::shared_ptr<Burst>> reads;
        std::deque<std::shared_ptr<Burst>> writes;
        uint64_t waiting_since = 0;
        int others_granted = 0;
        uint32_t sequential_address = 0;
    };

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }

    void plan(int port)
    {
        Requester& requester = requesters_[port];
        Burst& burst = requester.next;
        burst = Burst();
        if (sequential) {
            burst.write = sequential_write;
            burst.length = 32;
            burst.address = requester.sequential_address;
            requester.sequential_address = (requester.sequential_address + 32) % (SdramModel::bytes / 8);
        } else {
            burst.write = chance(0.5);
            burst.length = std::uniform_int_distribution<int>(1, 32)(random_);
            const auto& pages = pages_[port];
            uint32_t page = pages[std::uniform_int_distribution<size_t>(0, pages.size() - 1)(random_)];
            burst.address = page + std::uniform_int_distribution<uint32_t>(0, page_words - uint32_t(burst.length))(random_);
        }
        if (burst.write)
            for (int i = 0; i < burst.length; i++)
                burst.data.push_back(random_());
        requester.command = true;
        requester.waiting_since = cycle;
        requester.others_granted = 0;
    }

    // shadow moves at command acceptance, which is the order the bridge executes in
    void accept(int port)
    {
        Requester& requester = requesters_[port];
        auto burst = std::make_shared<Burst>(requester.next);
        burst->issued = cycle;
        if (getenv("MEM_TB_TRACE"))
            std::printf("cycle %llu: port %d %s 0x%06x len %d\n", (unsigned long long)cycle, port,
                        burst->write ? "write" : "read", burst->address, burst->length);
        for (int i = 0; i < 2 * burst->length; i++) {
            uint32_t byte_address = burst->address * 8 + 4 * uint32_t(i);
            Allowed now = shadow(byte_address);
            if (burst->write) {
                burst->before.push_back(now);
                Allowed written;
                written.value = uint32_t(burst->data[size_t(i / 2)] >> (32 * (i % 2)));
                values_written_.insert(written.value);
                shadow_[byte_address] = written;
            } else {
                burst->expected.push_back(now);
            }
        }
        if (plants_.data && !burst->write && port == 3 && figures_.reads >= 40 && !data_planted_) {
            burst->expected[0].value ^= 1;
            data_planted_ = true;
        }
        if (burst->write) {
            requester.writes.push_back(burst);
            requester.writing = true;
            requester.writing_burst = burst;
            requester.sent = 0;
            figures_.writes++;
            figures_.write_words += uint64_t(burst->length);
        } else {
            requester.reads.push_back(burst);
            figures_.reads++;
            figures_.read_words += uint64_t(burst->length);
        }
        if (plants_.order && port == 2 && requester.reads.size() >= 2 && figures_.reads > 100 && !order_planted_) {
            std::swap(requester.reads[requester.reads.size() - 1], requester.reads[requester.reads.size() - 2]);
            order_planted_ = true;
        }
    }

    void check_arbitration(uint64_t cmd_valid, uint64_t cmd_fire)
    {
        int display = plants_.priority ? 5 : display_port;
        bool display_waiting = bit(cmd_valid, display) && bit(previous_valid_, display);
        for (int port = 0; port < ports; port++) {
            if (!bit(cmd_fire, port) || port == display)
                continue;
            if (display_waiting) {
                arbitration_faults_++;
                if (arbitration_faults_ <= 4)
                    std::printf("cycle %llu: port %d granted while display port %d waited\n",
                                (unsigned long long)cycle, port, display);
            }
            for (int other = 0; other < ports; other++) {
                if (other == port || other == display_port || !requesters_[other].command)
                    continue;
                Requester& waiting = requesters_[other];
                if (waiting.waiting_since < cycle && ++waiting.others_granted > 7) {
                    arbitration_faults_++;
                    if (arbitration_faults_ <= 4)
                        std::printf("cycle %llu: port %d passed over %d times\n", (unsigned long long)cycle,
                                    other, waiting.others_granted);
                }
            }
        }
        if (bit(cmd_fire, display_port))
            figures_.display_grants++;
        for (int port = 0; port < ports; port++)
            if (bit(cmd_fire, port) && cycle - requesters_[port].waiting_since > figures_.most_wait &&
                port != display_port)
                figures_.most_wait = cycle - requesters_[port].waiting_since;
        previous_valid_ = cmd_valid;
    }

    void read_word(int port, uint64_t data, bool last, bool error)
    {
        Requester& requester = requesters_[port];
        if (requester.reads.empty()) {
            order_faults_++;
            std::printf("port %d: read word without a read in flight\n", port);
            return;
        }
        Burst& burst = *requester.reads.front();
        for (int half = 0; half < 2; half++) {
            uint32_t value = uint32_t(data >> (32 * half));
            const Allowed& expected = burst.expected[size_t(2 * burst.returned + half)];
            if (!expected.holds(value))
                mismatches_.push_back({cycle, burst.length, port, burst.address * 8 + 8 * uint32_t(burst.returned) + 4 * uint32_t(half),
                                       value, expected, error});
        }
        if (error) {
            burst.error = true;
            figures_.read_errors++;
        }
        burst.returned++;
        bool should_end = burst.returned == burst.length;
        if (last != should_end) {
            order_faults_++;
            if (order_faults_ <= 4)
                std::printf("port %d: rd_last %d on word %d of %d\n", port, last, burst.returned, burst.length);
        }
        if (should_end)
            requester.reads.pop_front();
    }

    void write_done(int port, bool error)
    {
        Requester& requester = requesters_[port];
        if (requester.writes.empty() || requester.writes.front()->returned != 0 ||
            (requester.writing && requester.writing_burst == requester.writes.front())) {
            order_faults_++;
            std::printf("port %d: write-done token before its data or without a write in flight\n", port);
            if (!requester.writes.empty())
                requester.writes.pop_front();
            return;
        }
        Burst& burst = *requester.writes.front();
        if (error) {
            figures_.write_errors++;
            for (int i = 0; i < 2 * burst.length; i++) {
                uint32_t byte_address = burst.address * 8 + 4 * uint32_t(i);
                uint32_t written = uint32_t(burst.data[size_t(i / 2)] >> (32 * (i % 2)));
                const Allowed& before = burst.before[size_t(i)];
                cut_words_[byte_address].insert(before.value);
                if (before.either)
                    cut_words_[byte_address].insert(before.other);
                auto& now = shadow_[byte_address];
                if (now.value == written && !now.either) {
                    now.other = before.value;
                    now.either = true;
                }
            }
        }
        requester.writes.pop_front();
    }

    MemoryBench& bench_;
    std::mt19937_64 random_;
    SdramModel pristine_;
    Plants plants_;
    std::vector<uint32_t> pages_[ports];
    Requester requesters_[ports];
    std::map<uint32_t, Allowed> shadow_;
    std::map<uint32_t, std::set<uint32_t>> cut_words_;
    std::vector<Mismatch> mismatches_;
    std::set<uint32_t> values_written_;
    Figures figures_;
    uint64_t previous_valid_ = 0;
    uint64_t arbitration_faults_ = 0;
    uint64_t order_faults_ = 0;
    int force_port_ = -1;
    int print_limit_ = getenv("MEM_TB_PRINT") ? atoi(getenv("MEM_TB_PRINT")) : 8;
    bool order_planted_ = false;
    bool data_planted_ = false;
    bool token_planted_ = false;
};

// bus efficiency of back-to-back 32-word bursts, as data edges over mem edges
static double measure(MemoryBench& bench, Traffic& traffic, bool sequential, bool write, uint64_t bursts)
{
    traffic.sequential = sequential;
    traffic.sequential_write = write;
    traffic.load = 1.0;
    traffic.issuing = true;
    for (int cycle = 0; cycle < 2000; cycle++)
        traffic.step();
    uint64_t words = traffic.figures().read_words + traffic.figures().write_words;
    uint64_t start = bench.mem_edges();
    uint64_t start_reads = bench.sdram().counts().read_words;
    uint64_t start_writes = bench.sdram().counts().write_words;
    for (uint64_t cycle = 0; cycle < 100 * bursts; cycle++) {
        if (traffic.figures().read_words + traffic.figures().write_words >= words + 32 * bursts)
            break;
        traffic.step();
    }
    uint64_t data_edges = bench.sdram().counts().read_words - start_reads + bench.sdram().counts().write_words -
                          start_writes;
    uint64_t edges = bench.mem_edges() - start;
    traffic.issuing = false;
    for (int cycle = 0; cycle < 20000 && !traffic.idle(); cycle++)
        traffic.step();
    traffic.sequential = false;
    return double(data_edges) / double(edges);
}

int main(int argc, char** argv)
{
    uint32_t seed = 1;
    int restarts = 3;
    uint64_t traffic_cycles = 60000;
    Plants plants;
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        if (option == "--seed" && i + 1 < argc) {
            seed = uint32_t(std::stoul(argv[++i]));
        } else if (option == "--cycles" && i + 1 < argc) {
            traffic_cycles = std::stoull(argv[++i]);
        } else if (option == "--plant" && i + 1 < argc) {
            std::string name = argv[++i];
            if (name == "data") plants.data = true;
            else if (name == "stray") plants.stray = true;
            else if (name == "order") plants.order = true;
            else if (name == "priority") plants.priority = true;
            else if (name == "refresh") plants.refresh = true;
            else if (name == "efficiency") plants.efficiency = true;
            else if (name == "lost") plants.lost = true;
            else {
                std::printf("unknown plant %s\n", name.c_str());
                return 2;
            }
        } else if (option.rfind("+verilator", 0) != 0) {
            std::printf("unknown option %s\n", option.c_str());
            return 2;
        }
    }

    MemoryBench bench(seed, 100);
    if (plants.refresh)
        bench.sdram().timing().postponed_refresh_limit = 0;
    Traffic traffic(bench, seed, plants);

    tally::run("initialization", [&] {
        for (int cycle = 0; cycle < 20000 && !bench.sdram().initialized(); cycle++)
            traffic.step();
        CHECK(bench.sdram().initialized());
        CHECK(bench.reset_samples() > 200);
        CHECK_EQUAL(bench.reset_faults(), uint64_t(0));
    });
    double ready_us = bench.now_us();

    tally::run("random traffic", [&] {
        traffic.load = 0.3;
        for (uint64_t cycle = 0; cycle < traffic_cycles / 2; cycle++)
            traffic.step();
        traffic.load = 0.8;
        for (uint64_t cycle = 0; cycle < traffic_cycles / 2; cycle++)
            traffic.step();
        if (plants.stray)
            bench.sdram().poke(0x3FF0004, bench.sdram().peek(0x3FF0004) ^ 0x100);
        CHECK_EQUAL(traffic.arbitration_faults(), uint64_t(0));
        CHECK_EQUAL(traffic.order_faults(), uint64_t(0));
        CHECK(traffic.figures().display_grants > 0);
        std::printf("random traffic: %llu reads, %llu writes, longest wait of a round-robin port %llu cycles\n",
                    (unsigned long long)traffic.figures().reads, (unsigned long long)traffic.figures().writes,
                    (unsigned long long)traffic.figures().most_wait);
    });

    tally::run("warm restart in mid-traffic", [&] {
        std::mt19937 random(seed);
        traffic.load = 0.8;
        for (int restart = 0; restart < restarts; restart++) {
            int wait = std::uniform_int_distribution<int>(500, 3000)(random);
            for (int cycle = 0; cycle < wait; cycle++)
                traffic.step();
            bench.request_restart();
            while (!bench.restart_active())
                traffic.step();
            while (bench.restart_active())
                traffic.step();
            traffic.force_command(restart % ports);
            for (int cycle = 0; cycle < 2000; cycle++)
                traffic.step();
        }
        CHECK_EQUAL(traffic.order_faults(), uint64_t(0));
        std::printf("after %d restarts: %llu read words and %llu write bursts reported with error\n", restarts,
                    (unsigned long long)traffic.figures().read_errors,
                    (unsigned long long)traffic.figures().write_errors);
    });

    tally::run("drain", [&] {
        traffic.issuing = false;
        for (int cycle = 0; cycle < 20000 && !traffic.idle(); cycle++)
            traffic.step();
        CHECK(traffic.idle());
        if (!traffic.idle())
            std::printf("%d commands never completed\n", traffic.outstanding());
        CHECK_EQUAL(traffic.arbitration_faults(), uint64_t(0));
        traffic.judge_mismatches();
    });

    // One burst of 32 words at a time and one restart, started a chosen number of mem edges after the burst's
    // ACTIVE at the pins. A write's data arrives after its ACTIVE, so the gap to its WRITE is measured on a
    // trial whose restart comes late and then followed from trial to trial. Offsets count from the READ or
    // WRITE at the pins. A restart set right after pin edge READ + s - 3 is seen while the controller decides
    // data slot s, from slot 1 at offset -2 to the last slot at offset slots - 4. A restart seen in the cycle
    // that would issue the READ or WRITE (offset -3) holds it back, which the pins show like any earlier one.
    tally::run("restart at every burst slot", [&] {
        const int length = 32;
        const int slots = 2 * length;
        const uint32_t column = 40;
        int trial = 0;
        for (bool write : {false, true}) {
            const char* name = write ? "write" : "read";
            std::set<int> offsets, cut_slots;
            int faults = 0, before = 0, after = 0;

            struct Outcome {
                bool complete = false;
                bool cut = false;
                bool column_first = false;
                int offset = 0;
                int spacing = 0;
            };
            auto run_trial = [&](int delay) {
                Outcome outcome;
                auto fault = [&](const std::string& text) {
                    if (faults++ < 4)
                        std::printf("%s, restart %d edges after ACTIVE: %s\n", name, delay, text.c_str());
                };
                uint32_t bank = uint32_t(trial) % 4;
                uint32_t address = (4000 + uint32_t(trial)) << 11 | bank << 9 | column;
                uint32_t byte_address = address * 8;
                trial++;
                SdramModel::Counts counts = bench.sdram().counts();
                Traffic::Figures figures = traffic.figures();
                size_t mismatches = traffic.mismatch_count();
                uint64_t order_faults = traffic.order_faults();

                bench.arm_restart(delay);
                traffic.inject(1, write, address, length);
                for (int cycle = 0; cycle < 5000; cycle++) {
                    traffic.step();
                    if (traffic.idle() && bench.restart_edge() != 0 && !bench.restart_active())
                        break;
                }
                for (int cycle = 0; cycle < 60; cycle++)
                    traffic.step();
                bench.stop_log();

                if (!traffic.idle() || bench.restart_edge() == 0) {
                    fault("burst or restart never completed");
                    return outcome;
                }
                if (traffic.mismatch_count() != mismatches)
                    fault("read data differs from the SDRAM model");
                if (traffic.figures().read_errors != figures.read_errors ||
                    traffic.figures().write_errors != figures.write_errors)
                    fault("burst reported with an error");
                if (traffic.order_faults() != order_faults)
                    fault("read order, last flag or write-done token wrong");

                const SdramModel::Counts& now = bench.sdram().counts();
                uint64_t words = write ? (now.write_words - now.masked_write_words) -
                                             (counts.write_words - counts.masked_write_words)
                                       : now.read_words - counts.read_words;
                if (words != uint64_t(slots))
                    fault(std::to_string(words) + " words on the bus instead of " + std::to_string(slots));
                if (write)
                    for (int i = -1; i <= slots; i++) {
                        uint32_t at = byte_address + uint32_t(4 * i);
                        if (bench.sdram().peek(at) != traffic.shadow(at).value) {
                            fault("SDRAM word " + std::to_string(i) + " not as written");
                            break;
                        }
                    }

                // the burst's ACTIVE and column commands, and the cut between the columns
                std::vector<MemoryBench::PinCommand> columns;
                uint64_t active = 0, terminate = 0;
                bool restarted = false;
                for (const auto& command : bench.pin_log()) {
                    if (command.kind == 'A' && active == 0)
                        active = command.edge;
                    if (command.kind == 'M' && columns.empty())
                        restarted = true;
                    if ((command.kind == 'R' || command.kind == 'W') && command.bank == bank)
                        columns.push_back(command);
                    if (command.kind == 'T' && columns.size() == 1 && terminate == 0)
                        terminate = command.edge;
                }
                if (getenv("MEM_TB_PINS")) {
                    std::printf("trial %d delay %d restart at %llu:", trial, delay, (unsigned long long)bench.restart_edge());
                    for (const auto& command : bench.pin_log())
                        std::printf(" %c%llu", command.kind, (unsigned long long)command.edge);
                    std::printf("\n");
                }
                if (columns.empty() || columns.size() > 2) {
                    fault(std::to_string(columns.size()) + " column commands");
                    return outcome;
                }
                if ((columns[0].address & 0x3FF) != 2 * column)
                    fault("first column command at the wrong column");
                outcome.complete = true;
                outcome.offset = int(int64_t(bench.restart_edge()) - int64_t(columns[0].edge));
                outcome.column_first = !restarted;
                outcome.spacing = int(columns[0].edge - active);
                if (columns.size() == 2) {
                    int slot = terminate ? int(terminate - columns[0].edge) : -1;
                    outcome.cut = true;
                    cut_slots.insert(slot);
                    if (slot % 2 != 0 || slot < 2 || slot > slots - 2)
                        fault("cut in data slot " + std::to_string(slot));
                    if ((columns[1].address & 0x3FF) != 2 * column + uint32_t(slot))
                        fault("remainder at the wrong column");
                    if (slot != outcome.offset + 4 - (outcome.offset & 1))
                        fault("cut in data slot " + std::to_string(slot) + " for offset " +
                              std::to_string(outcome.offset));
                } else if (outcome.column_first && outcome.offset < slots - 4) {
                    fault("restart at offset " + std::to_string(outcome.offset) + " cut nothing");
                }
                if (outcome.column_first) {
                    offsets.insert(outcome.offset);
                    after += outcome.offset > slots - 4;
                } else {
                    before++;
                }
                return outcome;
            };

            // a late restart gives the gap from ACTIVE to the column command
            Outcome late = run_trial(400);
            int spacing = late.complete ? late.spacing : 3;
            for (int pass = 0; pass < 3; pass++)
                for (int offset = -4; offset <= slots + 2; offset++) {
                    if (pass > 0 && (offsets.count(offset) || offset < -2 || offset > slots - 4))
                        continue;
                    Outcome outcome = run_trial(std::max(0, spacing + offset));
                    if (outcome.complete && outcome.column_first)
                        spacing = std::max(0, spacing + offset) - outcome.offset;
                }

            int missing = 0;
            for (int offset = -2; offset <= slots - 4; offset++)
                missing += !offsets.count(offset);
            std::printf("%s: %d restarts before the %s, %zu offsets from %d to %d after it with %zu cut slots from "
                        "%d to %d, %d after the last data slot, %d faults\n",
                        name, before, write ? "WRITE" : "READ", offsets.size(),
                        offsets.empty() ? 0 : *offsets.begin(), offsets.empty() ? 0 : *offsets.rbegin(),
                        cut_slots.size(), cut_slots.empty() ? 0 : *cut_slots.begin(),
                        cut_slots.empty() ? 0 : *cut_slots.rbegin(), after, faults);
            CHECK_EQUAL(faults, 0);
            CHECK_EQUAL(missing, 0);
            CHECK(before > 0);
            CHECK(after > 0);
            CHECK_EQUAL(cut_slots.size(), size_t(slots / 2 - 1));
        }
    });

    tally::run("whole memory", [&] { traffic.check_whole_memory(); });

    tally::run("efficiency", [&] {
        double sequential = measure(bench, traffic, true, false, 2000);
        double written = measure(bench, traffic, true, true, 2000);
        double mixed = measure(bench, traffic, false, false, 2000);
        std::printf("bus efficiency: %.1f%% for back-to-back 256-byte reads, %.1f%% for 256-byte writes, "
                    "%.1f%% for random bursts of all ports\n", 100 * sequential, 100 * written, 100 * mixed);
        CHECK(written >= (plants.efficiency ? 0.99 : 0.70));
        CHECK(sequential >= (plants.efficiency ? 0.99 : 0.70));
        CHECK_EQUAL(traffic.order_faults(), uint64_t(0));
        traffic.judge_mismatches();
    });

    tally::run("refresh", [&] {
        double span_us = bench.now_us() - ready_us;
        uint64_t refreshes = bench.sdram().counts().refreshes;
        std::printf("refresh: %llu in %.1f us, at most %d intervals owed\n", (unsigned long long)refreshes, span_us,
                    bench.sdram().counts().most_refreshes_owed);
        CHECK(double(refreshes) + 8 >= span_us / 7.8125);
        for (const auto& error : bench.sdram().errors())
            std::printf("%s\n", error.c_str());
        CHECK(bench.sdram().errors().empty());
    });

    std::printf("simulated %.1f us\n", bench.now_us());
    return tally::finish();
}
