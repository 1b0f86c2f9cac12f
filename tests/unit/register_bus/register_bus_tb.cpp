#include "Vregister_bus_unit.h"
#include "verilated.h"

#include "tally.hpp"

#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <string>
#include <vector>

static constexpr int blocks = 6;
static constexpr uint64_t timeout_cycles = 4096;
static constexpr uint64_t grace_cycles = 2;

static constexpr uint32_t dma_channel7 = 0x00010700;
static constexpr uint32_t dma_next = dma_channel7 + 0x08;
static constexpr uint32_t dma_desc_count = dma_channel7 + 0x10;
static constexpr uint32_t push_length = dma_channel7 + 0x28;
static constexpr uint32_t push_control = dma_channel7 + 0x2C;
static constexpr uint32_t push_status = dma_channel7 + 0x30;
static constexpr uint32_t display_color_scale = 0x00030010;
static constexpr uint32_t trace_trigger_code = 0x00040008;
static constexpr uint32_t trace_read_index = 0x00040028;
static constexpr uint32_t trace_read_data0 = 0x0004002C;
static constexpr uint32_t trace_read_data2 = 0x00040034;

struct Response {
    bool error = true;
    uint32_t rdata = 0;
    uint64_t cycles = 0;     // from the cycle cfg_valid rose to the cycle of rb_rsp_valid
    uint64_t held = 0;       // cycles with cfg_valid high
};

class Bench {
public:
    Bench()
    {
        context_.randReset(2);
        top_.reset(new Vregister_bus_unit{&context_});
        auto& top = *top_;
        top.clk_sys = 0;
        top.rst_control_n = 0;
        top.rst_sys_n = 0;
        top.rb_req_valid = 0;
        top.hold = 0;
        top.eval();
        for (int i = 0; i < 8; i++)
            cycle();
        top.rst_control_n = 1;
        top.rst_sys_n = 1;
        top.eval();
        run(16);
    }

    ~Bench() { top_->final(); }

    void run(uint64_t count)
    {
        for (uint64_t i = 0; i < count; i++)
            cycle();
    }

    void set_sys_reset(bool asserted)
    {
        top_->rst_sys_n = !asserted;
        top_->eval();
    }

    void set_hold(int block, bool held)
    {
        top_->hold = held ? top_->hold | (1u << block) : top_->hold & ~(1u << block);
        top_->eval();
    }

    // one access; on_cycle runs after each edge with the number of edges since the request was taken
    Response access(bool write, uint32_t address, uint32_t data, const std::function<void(uint64_t)>& on_cycle = nullptr)
    {
        auto& top = *top_;
        Response response;
        while (!top.rb_req_ready)
            cycle();
        top.rb_req_valid = 1;
        top.rb_req_write = write;
        top.rb_req_addr = address;
        top.rb_req_wdata = data;
        top.eval();
        cycle();
        top.rb_req_valid = 0;
        top.eval();
        uint64_t edges = 1;
        bool valid_seen = false;
        while (!top.rb_rsp_valid) {
            if (edges > timeout_cycles + 64) {
                std::printf("access 0x%08x: no response\n", address);
                return response;
            }
            if (on_cycle)
                on_cycle(edges);
            if (top.cfg_valid != 0) {
                response.held++;
                valid_seen = true;
            }
            if (valid_seen)
                response.cycles++;
            cycle();
            edges++;
        }
        response.cycles++;
        response.error = top.rb_rsp_error;
        response.rdata = top.rb_rsp_rdata;
        open_ = 0;
        return response;
    }

    uint32_t read(uint32_t address)
    {
        Response response = access(false, address, 0);
        CHECK(!response.error);
        return response.rdata;
    }

    void write(uint32_t address, uint32_t data)
    {
        Response response = access(true, address, data);
        CHECK(!response.error);
    }

    uint64_t stray_done = 0;

private:
    // a cfg_done is legal only while its block has the request, up to the response
    void cycle()
    {
        auto& top = *top_;
        uint8_t valid = top.cfg_valid;
        uint8_t done = top.cfg_done;
        if (top.rst_control_n) {
            if (valid)
                open_ = valid;
            for (int block = 0; block < blocks; block++)
                if ((done >> block & 1) && !(open_ >> block & 1)) {
                    stray_done++;
                    std::printf("cycle %llu: cfg_done of block %d without its request\n", (unsigned long long)cycles_,
                                block);
                }
        }
        top.clk_sys = 1;
        top.eval();
        top.clk_sys = 0;
        top.eval();
        cycles_++;
    }

    VerilatedContext context_;
    std::unique_ptr<Vregister_bus_unit> top_;
    uint64_t cycles_ = 0;
    uint8_t open_ = 0;
};

// An access held away from its block until near the time-out, by a sys reset of the block or by
// keeping cfg_valid from it. The response must tell the truth: without an error the access took
// effect, with one it left nothing behind.
enum class Hold { reset, gate };

struct Case {
    const char* name;
    Hold hold;
    int block;
    bool write;
    uint32_t address;
    uint32_t data;
    uint32_t expected_read;                         // read data of a completed read
    std::function<void(Bench&)> prepare;            // before the access, with the block running
    std::function<bool(Bench&)> took_effect;        // probed after the response
};

// cycles within which the block must answer a request it was given, 0 where no bound is checked
uint64_t latency_bound(const Case& test)
{
    if (test.block == 1)
        return test.hold == Hold::reset ? 44 : 21;
    return 0;
}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Bench bench;

    tally::run("registers answer out of reset", [&] {
        bench.write(dma_next, 0x00001000);
        CHECK_EQUAL(bench.read(dma_next), 0x00001000u);
        bench.write(display_color_scale, 0x0123);
        CHECK_EQUAL(bench.read(display_color_scale), 0x0123u);
        bench.write(trace_trigger_code, 0xBEEF);
        CHECK_EQUAL(bench.read(trace_trigger_code), 0xBEEFu);
    });

    tally::run("pushed descriptor is counted", [&] {
        bench.set_sys_reset(true);
        bench.run(4);
        bench.set_sys_reset(false);
        bench.run(16);
        CHECK_EQUAL(bench.read(dma_desc_count), 0u);
        bench.write(push_length, 64);
        bench.write(push_control, 0);
        bench.run(64);
        CHECK_EQUAL(bench.read(dma_desc_count), 1u);
        CHECK_EQUAL(bench.read(push_status), 1u);
    });

    tally::run("reset values", [&] {
        bench.set_sys_reset(true);
        bench.run(4);
        bench.set_sys_reset(false);
        bench.run(16);
        CHECK_EQUAL(bench.read(dma_next), 0u);
        CHECK_EQUAL(bench.read(trace_trigger_code), 0u);
        CHECK_EQUAL(bench.read(trace_read_index), 0u);
    });

    uint32_t count_before = 0;
    uint32_t next_value = 0x00100000;
    std::vector<Case> cases = {
        {"dma DMA_NEXT write, block in reset", Hold::reset, 1, true, dma_next, 0x00ABC000, 0, nullptr,
         [](Bench& b) { return b.read(dma_next) == 0x00ABC000; }},
        {"dma DMA_NEXT write, request held", Hold::gate, 1, true, dma_next, 0, 0,
         [&](Bench& b) {
             next_value += 0x20;
             b.write(dma_next, 0x00ABC000);
         },
         [&](Bench& b) { return b.read(dma_next) == next_value; }},
        {"dma PUSH_CONTROL write, block in reset", Hold::reset, 1, true, push_control, 0, 0, nullptr,
         [](Bench& b) { return b.read(push_status) != 0; }},
        {"dma PUSH_CONTROL write, request held", Hold::gate, 1, true, push_control, 0, 0,
         [&](Bench& b) {
             b.write(push_length, 64);
             count_before = b.read(dma_desc_count);
         },
         [&](Bench& b) {
             b.run(64);
             return b.read(dma_desc_count) != count_before;
         }},
        {"display COLOR_SCALE write, block in reset", Hold::reset, 3, true, display_color_scale, 0x4321, 0, nullptr,
         [](Bench& b) { return b.read(display_color_scale) == 0x4321; }},
        {"trace TRIGGER_CODE write, block in reset", Hold::reset, 4, true, trace_trigger_code, 0x5A5A, 0, nullptr,
         [](Bench& b) { return b.read(trace_trigger_code) == 0x5A5A; }},
        {"trace READ_DATA2 read, block in reset", Hold::reset, 4, false, trace_read_data2, 0, 0, nullptr,
         [](Bench& b) { return b.read(trace_read_index) == 1; }},
        {"trace READ_DATA0 read, request held", Hold::gate, 4, false, trace_read_data0, 0, 0,
         [](Bench& b) { b.write(trace_read_index, 0); }, nullptr},
    };

    for (Case& test : cases) {
        tally::run(test.name, [&] {
            int completed = 0, completed_late = 0, abandoned = 0;
            // the block gets the request from well before the last held cycle to just after it
            uint64_t bound = latency_bound(test);
            for (int offset = -48; offset <= 3; offset++) {
                if (test.prepare)
                    test.prepare(bench);
                if (test.hold == Hold::reset)
                    bench.set_sys_reset(true);
                else
                    bench.set_hold(test.block, true);
                // the dma serves a channel once in eight cycles, so the start moves through every phase of
                // its rotation to let a request commit in the last held cycle
                bench.run(4 + (offset & 7));
                uint32_t data = test.address == dma_next && test.hold == Hold::gate ? next_value : test.data;
                uint64_t release = timeout_cycles + uint64_t(int64_t(offset));
                Response response = bench.access(test.write, test.address, data, [&](uint64_t edges) {
                    if (edges == release) {
                        bench.set_sys_reset(false);
                        bench.set_hold(test.block, false);
                    }
                });
                bench.set_sys_reset(false);
                bench.set_hold(test.block, false);
                bench.run(16);
                CHECK(response.held <= timeout_cycles);
                CHECK(response.cycles <= timeout_cycles + grace_cycles + 1);
                bool effect = test.took_effect ? test.took_effect(bench) : !response.error;
                // a request given to the block with its whole bound left must be answered
                if (bound > 0 && release + bound <= timeout_cycles) {
                    if (response.error)
                        std::printf("%s: block given the request after %llu cycles, no answer within %llu\n",
                                    test.name, (unsigned long long)release, (unsigned long long)bound);
                    CHECK(!response.error);
                }
                if (!response.error) {
                    completed++;
                    if (response.cycles > timeout_cycles + 1)
                        completed_late++;
                    if (!test.write && test.address != trace_read_data0)
                        CHECK_EQUAL(response.rdata, test.expected_read);
                } else {
                    abandoned++;
                    CHECK_EQUAL(response.cycles, timeout_cycles + grace_cycles + 1);
                }
                if (effect == response.error)
                    std::printf("%s: block given the request after %llu cycles, response %s after %llu cycles, %s\n",
                                test.name, (unsigned long long)release, response.error ? "error" : "ok",
                                (unsigned long long)response.cycles, effect ? "took effect" : "no effect");
                CHECK_EQUAL(effect, !response.error);
            }
            std::printf("%s: %d completed (%d after cfg_valid fell), %d abandoned\n", test.name, completed,
                        completed_late, abandoned);
            CHECK(completed > 0);
            CHECK(completed_late > 0);
            CHECK(abandoned > 0);
        });
    }

    tally::run("no cfg_done outside its request", [&] { CHECK_EQUAL(bench.stray_done, uint64_t(0)); });
    return tally::finish();
}
