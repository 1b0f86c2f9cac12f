#pragma once

#include "bench.hpp"
#include "flowref/model.hpp"
#include "registers.hpp"
#include "trace_checks.hpp"

#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

struct Descriptor {
    uint32_t address;
    uint32_t read_address, write_address, length, next, frame_tag, control;
    int pair;
};

struct Clip {
    std::vector<flowref::Frame> guides, fwd, bwd;
};

// textured background and one square object, each with its own motion per pair
Clip make_clip(const Options& options, std::mt19937& random);

// a trace recording as read back through the trace registers
struct Recording {
    std::vector<TraceEntry> entries;
    uint32_t status = 0, count = 0, trigger = 0, lost = 0, depth = 0, interval = 0, minimum = 0;
    uint64_t armed_lo = 0, armed_hi = 0, checksum = 0;
    bool read = false;
};

// steps shared by every sequence; a sequence adds its checks in body()
class Sequence {
public:
    explicit Sequence(const Options& options) : options_(options), bench_(options), host_(bench_.host) {}
    virtual ~Sequence() = default;

    int run();

protected:
    virtual void body() = 0;

    // board reset, identification and SDRAM initialization
    void start_up();

    // settings and clip from the options
    void prepare_clip();

    void identify();
    void load_guides();
    void load_fields();
    void load(uint32_t base, const flowref::Frame& frame);
    bool fetch(uint32_t base, size_t count, flowref::Frame& frame);
    void push(uint32_t address_register, uint32_t address, uint32_t length, uint32_t control_word);
    void wait_push(uint32_t length);
    void load_list(const std::vector<std::pair<uint32_t, const flowref::Frame*>>& frames);

    uint32_t frame_address(int slot) const { return uint32_t(slot) * 0x10'0000u; }
    uint32_t list_address(int channel) const { return 0x0500'0000u + uint32_t(channel) * 0x1'0000u; }

    // channel 6 takes its frames from here, and channel 4 names it in its frame tags
    uint32_t display_list_address() const { return list_address(6); }

    void build_lists();
    void program_core(const flowref::Settings& settings);
    void program_registers();
    void rearm();
    void clear_outputs();
    void start_pairs();
    uint32_t outputs_done();
    bool wait_outputs();
    bool wait_reset_clear(uint32_t bits);
    bool wait_until(const std::function<bool()>& done, double timeout_us);
    int refined_errors();
    int unfinished_descriptors();
    int ownership_violations();

    static constexpr uint32_t stall_minimum_reset = 32;

    void configure_trace(uint32_t trigger_code, uint32_t depth, uint32_t interval, uint32_t hold, Recording& recording);
    void arm_trace(uint32_t control_word, Recording& recording);
    bool wait_trace_done(double timeout_us);
    void read_trace(Recording& recording);
    void report_recording(const char* name, const Recording& recording);
    trace::ChannelList channel_list(uint32_t channel, const std::vector<Descriptor>& descriptors);
    void record_register(uint32_t where, uint32_t value);

    static constexpr double line_us = DisplayMonitor::columns / 71.0;
    static constexpr uint32_t display_scale = 0xC0;
    void load_display_list();
    void show_band(int lines);
    int display_errors(int lines, uint32_t scale);
    void report_video();

    Options options_;
    Bench bench_;
    HostDriver& host_;
    Results results_;
    flowref::Settings settings_;
    Clip clip_;
    std::vector<Descriptor> lists_[6];
    std::vector<Descriptor> list7_;
    std::vector<uint32_t> display_lines_;
    flowref::Frame display_image_;
    uint32_t pushed_ = 0;
};

// how a sequence is built and which runs of tests/top/run.sh and coverage.sh include it
struct SequenceRun {
    std::string kind;
    std::string options;
};

struct SequenceType {
    std::string name;
    std::vector<std::string> compared;
    std::vector<SequenceRun> runs;
    std::function<std::unique_ptr<Sequence>(const Options&)> make;
};

std::vector<SequenceType>& sequence_types();

struct RegisterSequence {
    explicit RegisterSequence(SequenceType type) { sequence_types().push_back(std::move(type)); }
};
