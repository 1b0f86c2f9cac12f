#include "Vtransmit_bench.h"
#include "tally.hpp"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int CROSSING_DEPTH = 32;
constexpr int LEVEL_DELAY = 3;

enum class Refusal { none, every, random, runs };

struct Phase {
    const char* name;
    int bytes;
    Refusal refusal;
    int period = 0;
    int offset = 0;
    double share = 0.0;
    double tx_gap = 0.0;
    int receive_bytes = 0;
    double receive_gap = 0.0;
    double drain = 1.0;
};

uint8_t transmit_byte(uint64_t index) { return uint8_t((index * 0x9E3779B1u) >> 13 ^ index); }
uint8_t receive_byte(uint64_t index) { return uint8_t((index * 0x85EBCA6Bu) >> 11 ^ (index >> 3)); }

// Device side of the synchronous FIFO mode, from the chapter Host bridge
// (section Transmit rule): a byte moves at a rising edge of CLKOUT at which
// WR_N and TXE_N are both low (or RD_N and RXF_N), and the device drives
// TXE_N, RXF_N and D after each rising edge for the next one. D is taken to
// be driven by the device while OE_N is low and for the cycle after an edge
// at which it was low, which covers a device that drives from the pin and
// one that drives from the edge.
class Bench {
public:
    Bench(uint32_t seed, bool plant) : random(seed)
    {
        context->randReset(2);
        dut = std::make_unique<Vtransmit_bench>(context.get());
        dut->plant = plant;
        dut->rst_usb_n = 0;
        dut->clk_usb = 0;
        dut->usb_txe_n = 1;
        dut->usb_rxf_n = 1;
        dut->tx_valid = 0;
        dut->rx_level = 0;
        dut->eval();
        for (int i = 0; i < 8; i++)
            edge();
        dut->rst_usb_n = 1;
        for (int i = 0; i < 4; i++)
            edge();
    }

    void run(const Phase& phase)
    {
        this->phase = &phase;
        uint64_t source_end = source_next + uint64_t(phase.bytes);
        uint64_t receive_end = receive_offered + uint64_t(phase.receive_bytes);
        size_t received_before = received.size();
        uint64_t first = edges;
        pin_faults = 0;
        refused = 0;
        window_first = window_last = 0;
        window_idle = 0;
        in_window = false;
        source_limit = source_end;
        receive_limit = receive_end;

        uint64_t limit = 40 * uint64_t(phase.bytes + phase.receive_bytes) + 2000;
        while (received.size() < source_end || port_received < receive_end) {
            if (edges - first > limit)
                break;
            edge();
        }
        for (int i = 0; i < 20; i++)
            edge();

        // every byte once and in order
        size_t fresh = received.size() - received_before;
        CHECK_EQUAL(uint64_t(received.size()), source_end);
        size_t divergence = received.size();
        for (size_t i = received_before; i < received.size(); i++)
            if (received[i] != transmit_byte(i)) {
                divergence = i;
                break;
            }
        if (divergence != received.size()) {
            std::string around;
            for (size_t i = divergence; i < std::min(received.size(), divergence + 6); i++) {
                int found = -1;
                for (size_t j = divergence > 8 ? divergence - 8 : 0; j < divergence + 16; j++)
                    if (transmit_byte(j) == received[i]) {
                        found = int(j);
                        break;
                    }
                around += " " + std::to_string(found);
            }
            std::printf("FAIL %s: byte %zu differs, source index of the bytes from there:%s\n",
                        tally::counts().test.c_str(), divergence, around.c_str());
        }
        CHECK(divergence == received.size());
        CHECK_EQUAL(port_received, receive_end);
        CHECK_EQUAL(receive_faults, 0);
        CHECK_EQUAL(pin_faults, 0);
        if (phase.refusal != Refusal::none)
            CHECK(refused > 0);

        // a continuous source and no reads keep WR_N low on every edge
        if (phase.tx_gap == 0.0 && phase.receive_bytes == 0) {
            CHECK_EQUAL(window_idle, uint64_t(0));
            if (phase.refusal == Refusal::none)
                CHECK_EQUAL(window_last - window_first + 1, uint64_t(fresh));
        }
        std::printf("%s: %zu bytes in %llu edges, %llu refused under WR_N, %llu edges from the first to the "
                    "last byte, %llu of them without WR_N, %llu bytes received\n",
                    phase.name, fresh, (unsigned long long)(edges - first), (unsigned long long)refused,
                    (unsigned long long)(window_last - window_first + 1), (unsigned long long)window_idle,
                    (unsigned long long)phase.receive_bytes);
    }

private:
    void fault(int& counter, const std::string& what)
    {
        if (counter++ < 4)
            std::printf("FAIL %s: edge %llu: %s\n", tally::counts().test.c_str(), (unsigned long long)edges,
                        what.c_str());
    }

    bool next_refusal()
    {
        if (!phase)
            return false;
        switch (phase->refusal) {
        case Refusal::none: return false;
        case Refusal::every: return (edges + 1 + uint64_t(phase->offset)) % uint64_t(phase->period) == 0;
        case Refusal::random: return chance(random) < phase->share;
        case Refusal::runs:
            if (run_left > 0) {
                run_left--;
                return true;
            }
            if (chance(random) < phase->share) {
                run_left = int(random() % 3);
                return true;
            }
            return false;
        }
        return false;
    }

    void edge()
    {
        // pins as the device sees them at this rising edge
        bool write = !dut->usb_wr_n;
        bool read = !dut->usb_rd_n;
        uint8_t enable = dut->usb_d_oe;
        if (enable != 0 && enable != 0xFF)
            fault(pin_faults, "D driven on some bits only");
        bool port_drives = enable == 0xFF;
        if (write && read)
            fault(pin_faults, "WR_N and RD_N low together");
        if (write) {
            if (!port_drives || device_drives)
                fault(pin_faults, "WR_N low without D driven by the port");
            if (!device_txe_n) {
                received.push_back(dut->usb_d_out);
                if (!in_window)
                    window_first = edges;
                in_window = true;
                window_last = edges;
            } else {
                refused++;
            }
        } else if (in_window && received.size() < source_limit) {
            window_idle++;
        }
        if (read && !device_rxf_n) {
            if (!device_drives)
                fault(pin_faults, "RD_N low at a byte that the device does not drive");
            device_queue.pop_front();
        }
        bool oe_low = !dut->usb_oe_n;

        // port streams at this edge
        if (dut->tx_valid && dut->tx_ready)
            source_next++;
        if (dut->rx_valid) {
            if (int(crossing_written - crossing_read) >= CROSSING_DEPTH)
                fault(receive_faults, "byte into a full receive crossing");
            if (dut->rx_data != receive_byte(port_received))
                fault(receive_faults, "received byte " + std::to_string(port_received) + " wrong");
            port_received++;
            crossing_written++;
        }

        dut->clk_usb = 1;
        dut->eval();
        edges++;

        // device outputs for the next edge
        device_txe_n = next_refusal();
        while (phase && receive_offered < receive_limit && device_queue.size() < 512) {
            device_queue.push_back(receive_byte(receive_offered));
            receive_offered++;
        }
        device_rxf_n = device_queue.empty() || (phase && chance(random) < phase->receive_gap);
        device_drives = oe_low || !dut->usb_oe_n;
        if (device_drives && dut->usb_d_oe != 0)
            fault(pin_faults, "port and device drive D together");
        dut->usb_txe_n = device_txe_n;
        dut->usb_rxf_n = device_rxf_n;
        if (device_drives)
            dut->usb_d_in = device_queue.empty() ? uint8_t(random()) : device_queue.front();
        else if (dut->usb_d_oe == 0xFF)
            dut->usb_d_in = dut->usb_d_out;
        else
            dut->usb_d_in = uint8_t(random());

        // transmit source, held while offered and not taken
        if (!(dut->tx_valid && !dut->tx_ready)) {
            bool offer = source_next < source_limit && !(phase && chance(random) < phase->tx_gap);
            dut->tx_valid = offer;
            dut->tx_data = transmit_byte(source_next);
        }

        // receive crossing drained by the far side, its level seen late
        if (crossing_read < crossing_written && (!phase || chance(random) < phase->drain))
            crossing_read++;
        read_history.push_back(crossing_read);
        if (read_history.size() > LEVEL_DELAY)
            read_history.pop_front();
        dut->rx_level = uint8_t(crossing_written - read_history.front());
        dut->eval();

        dut->clk_usb = 0;
        dut->eval();
    }

    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vtransmit_bench> dut;
    std::mt19937 random;
    std::uniform_real_distribution<double> chance{0.0, 1.0};
    const Phase* phase = nullptr;
    uint64_t edges = 0;

    bool device_txe_n = true;
    bool device_rxf_n = true;
    bool device_drives = false;
    std::deque<uint8_t> device_queue;
    std::vector<uint8_t> received;
    uint64_t receive_offered = 0;
    uint64_t receive_limit = 0;
    uint64_t port_received = 0;
    uint64_t source_next = 0;
    uint64_t source_limit = 0;
    uint64_t crossing_written = 0;
    uint64_t crossing_read = 0;
    std::deque<uint64_t> read_history;
    int run_left = 0;

    int pin_faults = 0;
    int receive_faults = 0;
    uint64_t refused = 0;
    bool in_window = false;
    uint64_t window_first = 0;
    uint64_t window_last = 0;
    uint64_t window_idle = 0;
};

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
    std::printf("usb_transmit: seed %u%s\n", seed, plant ? ", TXE_N of the edge before" : "");

    std::vector<Phase> phases = {
        {"full rate", 4096, Refusal::none},
        {"every other edge", 3000, Refusal::every, 2, 0},
        {"every other edge, other phase", 3000, Refusal::every, 2, 1},
        {"one edge in 3", 3000, Refusal::every, 3, 0},
        {"one edge in 4", 3000, Refusal::every, 4, 1},
        {"one edge in 5", 3000, Refusal::every, 5, 2},
        {"one edge in 7", 3000, Refusal::every, 7, 3},
        {"independent 10 %", 3000, Refusal::random, 0, 0, 0.1},
        {"independent 50 %", 3000, Refusal::random, 0, 0, 0.5},
        {"independent 90 %", 1500, Refusal::random, 0, 0, 0.9},
        {"runs of 1 to 3", 3000, Refusal::runs, 0, 0, 0.3},
        {"source gaps, independent 30 %", 3000, Refusal::random, 0, 0, 0.3, 0.3},
        {"source gaps, every other edge", 3000, Refusal::every, 2, 0, 0.0, 0.5},
        {"reads, independent 30 %", 3000, Refusal::random, 0, 0, 0.3, 0.0, 3000, 0.2, 0.7},
        {"reads, every other edge", 3000, Refusal::every, 2, 1, 0.0, 0.1, 3000, 0.1, 0.5},
        {"reads, full rate", 3000, Refusal::none, 0, 0, 0.0, 0.0, 3000, 0.0, 1.0},
    };
    std::vector<uint32_t> seeds = {seed, seed + 1000, seed + 2000};
    for (uint32_t run_seed : seeds) {
        Bench bench(run_seed, plant);
        for (const Phase& phase : phases)
            tally::run(phase.name, [&] { bench.run(phase); });
    }
    return tally::finish();
}
