#include "Vtimeout_bench.h"
#include "tally.hpp"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int BLOCKS = 6;
constexpr uint64_t TIMEOUT = 4096;
constexpr int NEVER = 0;

const uint32_t base[BLOCKS] = {0x00000000, 0x00010000, 0x00020000, 0x00030000, 0x00040000, 0x00100000};
const uint32_t size[BLOCKS] = {0x100, 0x800, 0x100, 0x100, 0x10000, 0x2000};
const char* const name[BLOCKS] = {"system", "dma", "sdram", "display", "trace", "core"};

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

// One access and the scripted behaviour of its block: cfg_done in cycle
// answer of the request (cycle 1 is the first with cfg_valid high), or
// never. The block's effect takes place at the edge that raises cfg_done.
struct Access {
    int block = 0;
    bool mapped = true;
    bool write = false;
    uint32_t address = 0;
    uint32_t wdata = 0;
    uint64_t answer = NEVER;
    bool target_error = false;
    uint32_t target_rdata = 0;

    uint64_t taken = 0;
    bool executed = false;
    bool responded = false;
    bool response_error = false;
    uint32_t response_rdata = 0;
    uint64_t response_cycle = 0;

    // a block may answer up to cycle 4098, two cycles after the time-out
    bool legal() const { return answer == NEVER || answer <= TIMEOUT + 2; }
    uint64_t valid_until() const { return answer != NEVER && answer <= TIMEOUT ? answer : TIMEOUT; }
    uint64_t expected_response() const
    {
        if (!mapped)
            return 1;
        return legal() && answer != NEVER ? answer + 1 : TIMEOUT + 3;
    }
};

std::string describe(const Access& access)
{
    std::string answer = access.answer == NEVER ? "never" : std::to_string(access.answer);
    return std::string(access.write ? "write " : "read ") + (access.mapped ? name[access.block] : "unmapped") +
           ", answer " + answer + (access.target_error ? " with error" : "");
}

class Bench {
public:
    Bench(uint32_t seed, bool plant) : random(seed)
    {
        context->randReset(2);
        dut = std::make_unique<Vtimeout_bench>(context.get());
        dut->plant = plant;
        dut->rst_sys_n = 0;
        dut->clk_sys = 0;
        dut->eval();
        for (int i = 0; i < 6; i++) {
            cycle();
            if (dut->rb_req_ready)
                fault("rb_req_ready high in reset");
        }
        dut->rst_sys_n = 1;
        cycle();
    }

    Access make(int block, bool write, uint64_t answer, bool target_error)
    {
        Access access;
        access.block = block;
        access.write = write;
        access.address = base[block] + (uint32_t(random()) % size[block] & ~3u);
        access.wdata = uint32_t(random());
        access.answer = answer;
        access.target_error = target_error;
        access.target_rdata = uint32_t(random()) | 1;
        return access;
    }

    Access unmapped(bool misaligned)
    {
        Access access;
        access.mapped = false;
        access.write = random() & 1;
        access.address = misaligned ? base[random() % BLOCKS] + 4 * (random() % 16) + 1 + random() % 3
                                    : 0x00050000 + (uint32_t(random()) % 0x000A0000 & ~3u);
        access.wdata = uint32_t(random());
        return access;
    }

    // the host presents the access from the cycle given
    void queue(Access& access, uint64_t from)
    {
        waiting = &access;
        present_from = from;
    }

    void run_until_taken(Access& access)
    {
        uint64_t limit = now + 64;
        while (!access.taken && now < limit)
            cycle();
        if (!access.taken)
            fault("request not taken: " + describe(access));
    }

    void run_until_response(Access& access)
    {
        uint64_t limit = now + TIMEOUT + 64;
        while (!access.responded && now < limit)
            cycle();
        if (!access.responded)
            fault("no response to " + describe(access));
    }

    // the response against the rule of the register slave port
    void judge(const Access& access)
    {
        uint64_t late = access.taken + access.expected_response();
        bool error = !access.mapped || access.target_error || !access.legal() || access.answer == NEVER;
        uint32_t rdata = !error && !access.write ? access.target_rdata : 0;
        CHECK_EQUAL(access.response_cycle - access.taken, late - access.taken);
        CHECK_EQUAL(access.response_error, error);
        CHECK_EQUAL(access.response_rdata, rdata);
        if (access.legal()) {
            // an error response means no effect, and every other one an effect
            if (access.response_error == access.executed)
                std::printf("FAIL %s: %s answered %s, block %s\n", tally::counts().test.c_str(),
                            describe(access).c_str(), access.response_error ? "with error" : "without error",
                            access.executed ? "executed" : "did not execute");
            CHECK(access.response_error != access.executed);
        }
    }

    void cycle()
    {
        // host side
        dut->rb_req_valid = waiting && now >= present_from;
        if (waiting) {
            dut->rb_req_write = waiting->write;
            dut->rb_req_addr = waiting->address;
            dut->rb_req_wdata = waiting->wdata;
        }

        // blocks answer in their scripted cycle, whether cfg_valid is high or not
        uint32_t done = 0;
        for (Access* scripted : answering) {
            if (scripted->answer == NEVER || scripted->taken + scripted->answer != now)
                continue;
            done |= 1u << scripted->block;
            set_field(dut->cfg_rdata, scripted->block * 32, 32, scripted->target_rdata);
            if (scripted->target_error)
                dut->cfg_error |= uint8_t(1u << scripted->block);
            else
                dut->cfg_error &= uint8_t(~(1u << scripted->block));
            scripted->executed = !scripted->target_error;
        }
        for (int b = 0; b < BLOCKS; b++)
            if (!(done >> b & 1)) {
                set_field(dut->cfg_rdata, b * 32, 32, uint32_t(random()));
                dut->cfg_error = uint8_t(dut->cfg_error ^ (random() & 1u) << b);
            }
        dut->cfg_done = uint8_t(done);
        dut->clk_sys = 0;
        dut->eval();

        if (dut->rst_sys_n)
            observe();

        dut->clk_sys = 1;
        dut->eval();
        now++;
    }

    void fault(const std::string& what)
    {
        faults++;
        if (faults <= 8)
            std::printf("FAIL %s: cycle %llu: %s\n", tally::counts().test.c_str(), (unsigned long long)now,
                        what.c_str());
    }

    int take_faults()
    {
        int value = faults;
        faults = 0;
        return value;
    }

    uint64_t now = 0;
    uint64_t last_response = 0;
    std::mt19937 random;

private:
    void observe()
    {
        // the open request on its slave port, and no other port open
        for (int b = 0; b < BLOCKS; b++) {
            bool expected = open && open->mapped && open->block == b && now > open->taken &&
                            now <= open->taken + open->valid_until();
            bool valid = dut->cfg_valid >> b & 1;
            if (valid != expected) {
                fault(std::string("cfg_valid of ") + name[b] + (valid ? " high" : " low") +
                      (open ? " in cycle " + std::to_string(now - open->taken) + " of " + describe(*open) : ""));
                continue;
            }
            if (!valid)
                continue;
            bool write = dut->cfg_write >> b & 1;
            uint32_t offset = get_field(dut->cfg_addr, b * 16, 16);
            uint32_t wdata = get_field(dut->cfg_wdata, b * 32, 32);
            if (write != open->write || offset != ((open->address - base[b]) & 0xFFFF) ||
                (open->write && wdata != open->wdata))
                fault(std::string("request on the port of ") + name[b] + " differs from " + describe(*open));
        }

        // one response per access, none other
        if (dut->rb_rsp_valid) {
            if (!open || open->responded) {
                fault("response without a request");
            } else {
                open->responded = true;
                open->response_cycle = now;
                open->response_error = dut->rb_rsp_error;
                open->response_rdata = dut->rb_rsp_rdata;
                last_response = now;
            }
        }

        // taken only when no request is open and no response pending
        if (dut->rb_req_ready && open && !open->responded)
            fault("rb_req_ready high with a request open");
        if (dut->rb_req_valid && dut->rb_req_ready) {
            waiting->taken = now;
            open = waiting;
            waiting = nullptr;
            if (open->mapped)
                answering.push_back(open);
            if (answering.size() > 8)
                answering.erase(answering.begin());
        }
    }

    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vtimeout_bench> dut;
    Access* open = nullptr;
    Access* waiting = nullptr;
    uint64_t present_from = 0;
    std::vector<Access*> answering;
    int faults = 0;
};

const uint64_t offsets[] = {1, 2, 3, 100, 4094, 4095, 4096, 4097, 4098, NEVER};
const uint64_t illegal[] = {4099, 4100, 4101};

}

int main(int argc, char** argv)
{
    uint32_t seed = 1;
    bool plant = false;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument.rfind("--seed=", 0) == 0)
            seed = uint32_t(std::stoul(argument.substr(7)));
        else if (argument == "--plant")
            plant = true;
    }
    std::printf("register_timeout: seed %u%s\n", seed, plant ? ", interconnect deaf after the time-out" : "");
    Bench bench(seed, plant);
    std::vector<std::unique_ptr<Access>> kept;
    auto keep = [&](Access access) {
        kept.push_back(std::make_unique<Access>(access));
        return kept.back().get();
    };

    // first, then second presented in the response cycle of first or the cycle after
    auto pair = [&](Access* first, Access* second, uint64_t delay) {
        bench.queue(*first, bench.now);
        bench.run_until_taken(*first);
        bench.queue(*second, first->taken + first->expected_response() + delay);
        bench.run_until_response(*first);
        bench.run_until_response(*second);
        bench.judge(*first);
        bench.judge(*second);
        CHECK(second->taken <= first->response_cycle + 1);
    };

    // every answer cycle around the time-out on every block, each followed
    // at once by a second request to the same block that answers quickly
    uint64_t delay = 0;
    for (uint64_t answer : offsets)
        for (int block = 0; block < BLOCKS; block++)
            for (int kind = 0; kind < 4; kind++) {
                std::string title = std::string("answer ") + (answer == NEVER ? "never" : std::to_string(answer));
                tally::run(title.c_str(), [&] {
                    Access* first = keep(bench.make(block, kind & 1, answer, kind >> 1));
                    Access* second = keep(bench.make(block, bench.random() & 1, 1 + bench.random() % 3, false));
                    pair(first, second, delay);
                    delay ^= 1;
                    CHECK_EQUAL(bench.take_faults(), 0);
                    if (block == 1 && kind == 0)
                        std::printf("%s: read of %s, response in cycle %llu, %s, the next request taken "
                                    "%llu cycles after it\n",
                                    title.c_str(), name[block],
                                    (unsigned long long)(first->response_cycle - first->taken),
                                    first->response_error ? "error" : "no error",
                                    (unsigned long long)(second->taken - first->response_cycle));
                });
            }

    // a block that breaks rule 3 and answers in cycle 4099 or later: the
    // host still sees the time-out error in cycle 4099, and the late
    // cfg_done is not taken as the answer to a request to another block
    for (uint64_t answer : illegal)
        for (int block = 0; block < BLOCKS; block++)
            tally::run("late answer", [&] {
                int other = (block + 1 + int(bench.random() % (BLOCKS - 1))) % BLOCKS;
                Access* first = keep(bench.make(block, bench.random() & 1, answer, false));
                Access* second = keep(bench.make(other, bench.random() & 1, 2 + bench.random() % 4, true));
                pair(first, second, delay);
                delay ^= 1;
                CHECK_EQUAL(bench.take_faults(), 0);
            });

    // unmapped and misaligned addresses end at once and reach no block
    tally::run("unmapped", [&] {
        for (int i = 0; i < 20; i++) {
            Access* first = keep(bench.unmapped(i & 1));
            Access* second = keep(i % 4 < 2 ? bench.unmapped(i & 2) : bench.make(i % BLOCKS, i & 4, 1, false));
            pair(first, second, delay);
            delay ^= 1;
        }
        CHECK_EQUAL(bench.take_faults(), 0);
    });
    return tally::finish();
}
