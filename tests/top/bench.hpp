#pragma once

#include "Vflowref_system.h"
#include "Vflowref_system___024root.h"
#include "verilated.h"

#include "clocks.hpp"
#include "display_monitor.hpp"
#include "host_driver.hpp"
#include "reset_ports.hpp"
#include "sdram_model.hpp"
#include "usb_fifo_device.hpp"

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <utility>
#include <vector>

struct Options {
    int width = 64;
    int height = 24;
    int pairs = 2;
    int band_rows = 8;
    int display_lines = 400;
    uint32_t seed = 1;
    double stall = 0;
    double drift = 0;
    std::string view = "fpga";
    std::string sequence = "full";
    std::string results;
    std::string scene;
    std::string settings;
    std::string list;
    bool backdoor = false;
    double limit_ms = 5000;
};

Options parse_options(int argc, char** argv);

// flowref_system with its clocks, board resets and pin-level models
class Bench : public Runner {
public:
    explicit Bench(const Options& options);
    ~Bench() override
    {
        port_event_hook() = nullptr;
        top_->final();
    }

    bool run_until(const std::function<bool()>& done, double timeout_us) override;

    void run_for(double microseconds)
    {
        double end = clocks_.now_ps() + microseconds * 1e6;
        run_until([&] { return clocks_.now_ps() >= end; }, microseconds + 1);
    }

    bool failed() const { return !sdram_.errors().empty() || !usb_.errors().empty() || !host.errors().empty(); }

    // the raster moves on quickly while nothing is shown, because a frame at 71 MHz costs minutes
    void pix_speedup(double factor) { clocks_.set_speedup(pix_, factor); }

    void report_errors() const;

    double now_us() const { return clocks_.now_ps() * 1e-6; }
    uint64_t core_edges() const { return clocks_.clock(core_).rising_edges; }
    SdramModel& sdram() { return sdram_; }
    UsbFifoDevice& usb() { return usb_; }
    DisplayMonitor& display() { return display_; }

    uint64_t sys_edges() const { return clocks_.clock(sys_).rising_edges; }

    // sys edge count and time at each AUTO REFRESH the sdram model accepted
    const std::vector<uint64_t>& refresh_edges() const { return refresh_edges_; }
    const std::vector<double>& refresh_times_us() const { return refresh_times_us_; }

    // sys cycles with trace_trigger high, and its rising edges, since the last clear
    uint64_t trigger_high_cycles() const { return trigger_high_cycles_; }
    uint64_t trigger_rises() const { return trigger_rises_; }
    bool trigger_pin() const { return trigger_level_; }
    void clear_trigger_counts() { trigger_high_cycles_ = trigger_rises_ = 0; }

    // a sequence's own reaction to reset entries and releases seen by reset_ports.sv
    void on_port_event(std::function<void(const std::string&, bool)> action) { port_action_ = std::move(action); }

    // the counter flop itself, so a step can be measured while the core register file is closed
    bool cycle_counter(uint32_t& value) const { return probe_counter(*top_->rootp, value, 0); }

    // design state that no pin shows, for checks that name an internal signal
    Vflowref_system___024root& root() { return *top_->rootp; }

    // called after each rising edge of clk_pix with the video pins, and after each rising edge of clk_sys
    std::function<void(const VideoPins&)> pix_watcher;
    std::function<void()> sys_watcher;

    // mem cycles while the meter runs, and those in which the SDRAM controller holds a burst or a
    // lookahead burst or runs refresh or precharge maintenance
    struct MemMeter {
        uint64_t cycles = 0, busy = 0;
        bool probed = true;
    };
    void run_mem_meter(bool on) { mem_meter_on_ = on; }
    const MemMeter& mem_meter() const { return mem_meter_; }

    HostDriver host;

private:
    void step();
    SdramPins sample_sdram() const;
    UsbPins sample_usb() const;

    // a netlist build has no such member, and then the step checks fail instead of the build
    template <typename Root>
    static auto probe_counter(const Root& root, uint32_t& value, int)
        -> decltype(root.flowref_system__DOT__u_refine_core__DOT__cycle_counter, bool())
    {
        value = root.flowref_system__DOT__u_refine_core__DOT__cycle_counter;
        return true;
    }
    template <typename Root>
    static bool probe_counter(const Root&, uint32_t& value, long)
    {
        value = 0;
        return false;
    }

    template <typename Root>
    static auto probe_busy(const Root& root, bool& busy, int)
        -> decltype(root.flowref_system__DOT__u_mem_system__DOT__controller__DOT__burst_open, bool())
    {
        busy = root.flowref_system__DOT__u_mem_system__DOT__controller__DOT__burst_open ||
               root.flowref_system__DOT__u_mem_system__DOT__controller__DOT__next_valid ||
               root.flowref_system__DOT__u_mem_system__DOT__controller__DOT__state != controller_running ||
               root.flowref_system__DOT__u_mem_system__DOT__controller__DOT__maintenance_wait != 0;
        return true;
    }
    template <typename Root>
    static bool probe_busy(const Root&, bool& busy, long)
    {
        busy = false;
        return false;
    }

    // ST_RUN of sdram_controller
    static constexpr int controller_running = 1;

    Options options_;
    VerilatedContext context_;
    std::unique_ptr<Vflowref_system> top_;
    ClockSet clocks_;
    SdramModel sdram_;
    UsbFifoDevice usb_;
    DisplayMonitor display_;
    std::vector<int> toggled_;
    std::vector<uint64_t> refresh_edges_;
    std::vector<double> refresh_times_us_;
    std::function<void(const std::string&, bool)> port_action_;
    uint64_t trigger_high_cycles_ = 0, trigger_rises_ = 0;
    bool trigger_level_ = false;
    int mem_ = 0, sys_ = 0, core_ = 0, pix_ = 0, usb_clock_ = 0;
    bool mem_meter_on_ = false;
    MemMeter mem_meter_;
};

struct Results {
    std::vector<std::pair<std::string, std::string>> lines;

    void add(const std::string& key, const std::string& value) { lines.push_back({key, value}); }
    void add(const std::string& key, uint64_t value) { add(key, std::to_string(value)); }
    void write(const std::string& path) const;
};

std::string hex(uint32_t value);
