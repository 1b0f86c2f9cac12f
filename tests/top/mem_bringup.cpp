#include "Vmem_system.h"
#include "verilated.h"

#include "clocks.hpp"
#include "sdram_model.hpp"
#include "tally.hpp"

#include <cstdio>
#include <memory>
#include <random>
#include <vector>

// the memory system alone against the SDRAM model, through memory port 0
class MemoryBench {
public:
    explicit MemoryBench(uint32_t seed) : clocks_(seed, 100), sdram_(seed)
    {
        context_.randReset(2);
        context_.randSeed(int(seed));
        top_.reset(new Vmem_system{&context_});
        mem_ = clocks_.add("mem", 125.0);
        sys_ = clocks_.add("sys", 62.5);
        Vmem_system& top = *top_;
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

    // runs to the next rising edge of clk_sys; the caller sets inputs for the following cycle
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
                }
                if (index == sys_ && clocks_.clock(index).level)
                    sys_rise = true;
            }
            top.clk_mem = clocks_.clock(mem_).level;
            top.clk_sys = clocks_.clock(sys_).level;
            top.eval();
            if (mem_rise) {
                sdram_.rising_edge(pins, now);
                top.sdram_dq_in = sdram_.dq_in();
                top.eval();
            }
            if (sys_rise)
                return;
        }
    }

private:
    VerilatedContext context_;
    std::unique_ptr<Vmem_system> top_;
    ClockSet clocks_;
    SdramModel sdram_;
    std::vector<int> toggled_;
    int mem_ = 0, sys_ = 0;
};

static void burst(MemoryBench& bench, bool write, uint32_t word_address, const std::vector<uint64_t>& data,
                  std::vector<uint64_t>& read_back)
{
    Vmem_system& top = bench.top();
    top.mp_cmd_valid = 1;
    top.mp_cmd_write = write;
    top.mp_cmd_addr[0] = word_address;
    top.mp_cmd_len = uint64_t(data.size() - 1);
    size_t sent = 0;
    bool command_taken = false;
    bool done = false;
    read_back.clear();
    for (int cycle = 0; cycle < 20000 && !done; cycle++) {
        top.mp_wr_valid = write && sent < data.size() && command_taken ? 1 : 0;
        top.mp_wr_data[0] = uint32_t(sent < data.size() ? data[sent] : 0);
        top.mp_wr_data[1] = uint32_t(sent < data.size() ? data[sent] >> 32 : 0);
        top.eval();
        bool cmd_fire = (top.mp_cmd_valid & 1) && (top.mp_cmd_ready & 1);
        bool wr_fire = (top.mp_wr_valid & 1) && (top.mp_wr_ready & 1);
        bench.sys_cycle();
        if (cmd_fire) {
            command_taken = true;
            top.mp_cmd_valid = 0;
        }
        if (wr_fire)
            sent++;
        if (top.mp_rd_valid & 1) {
            read_back.push_back(uint64_t(top.mp_rd_data[0]) | (uint64_t(top.mp_rd_data[1]) << 32));
            CHECK_EQUAL(int(top.mp_rd_error & 1), 0);
            if (top.mp_rd_last & 1)
                done = true;
        }
        if (write && (top.mp_wd_valid & 1)) {
            CHECK_EQUAL(int(top.mp_wd_error & 1), 0);
            done = true;
        }
    }
    top.mp_wr_valid = 0;
    CHECK(done);
}

int main(int argc, char** argv)
{
    uint32_t seed = argc > 1 ? uint32_t(std::stoul(argv[1])) : 1;
    MemoryBench bench(seed);
    if (argc > 2)
        bench.sdram().timing().capture_edge = std::stoi(argv[2]);

    tally::run("initialization", [&] {
        for (int cycle = 0; cycle < 8000 && !bench.sdram().initialized(); cycle++)
            bench.sys_cycle();
        CHECK(bench.sdram().initialized());
    });

    tally::run("bursts", [&] {
        std::mt19937_64 random(seed);
        const uint32_t addresses[] = {0x000000, 0x0001E0, 0x000400, 0x123400, 0x7FFFE0};
        for (uint32_t address : addresses) {
            std::vector<uint64_t> data(32), back;
            for (auto& word : data)
                word = random();
            burst(bench, true, address, data, back);
            burst(bench, false, address, data, back);
            CHECK(back == data);
            if (back != data) {
                std::printf("word address 0x%06x: %zu words back\n", address, back.size());
                for (size_t i = 0; i < 4 && i < back.size(); i++)
                    std::printf("  %zu: 0x%016llx, wrote 0x%016llx\n", i, (unsigned long long)back[i],
                                (unsigned long long)data[i]);
            }
            int wrong = 0;
            for (size_t i = 0; i < data.size(); i++) {
                uint32_t byte_address = (address + uint32_t(i)) * 8;
                wrong += bench.sdram().peek(byte_address) != uint32_t(data[i]);
                wrong += bench.sdram().peek(byte_address + 4) != uint32_t(data[i] >> 32);
            }
            CHECK_EQUAL(wrong, 0);
        }
    });

    tally::run("refresh over 100 us", [&] {
        for (int cycle = 0; cycle < 6250; cycle++)
            bench.sys_cycle();
    });

    for (const auto& error : bench.sdram().errors())
        std::printf("%s\n", error.c_str());
    CHECK(bench.sdram().errors().empty());
    std::printf("simulated %.1f us, %llu refreshes\n", bench.now_us(),
                (unsigned long long)bench.sdram().counts().refreshes);
    return tally::finish();
}
