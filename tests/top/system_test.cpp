#include "Vflowref_system.h"
#include "Vflowref_system___024root.h"
#include "verilated.h"

#include "clocks.hpp"
#include "display_monitor.hpp"
#include "flowref/color.hpp"
#include "flowref/model.hpp"
#include "host_driver.hpp"
#include "sdram_model.hpp"
#include "tally.hpp"
#include "trace_checks.hpp"
#include "usb_fifo_device.hpp"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <string>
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
    bool backdoor = false;
    double limit_ms = 5000;
};

static void usage()
{
    std::printf("options: --width N --height N --pairs N --band-rows N --display-lines N --seed N --stall SHARE --drift PPM\n"
                "         --view asic|fpga --sequence full|control|standin --results FILE --scene DIR --settings FILE\n"
                "         --backdoor --limit-ms N\n");
    std::exit(2);
}

static Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string name = argv[i];
        if (name.rfind("+verilator", 0) == 0)
            continue;
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (name == "--width") options.width = std::stoi(value());
        else if (name == "--height") options.height = std::stoi(value());
        else if (name == "--pairs") options.pairs = std::stoi(value());
        else if (name == "--band-rows") options.band_rows = std::stoi(value());
        else if (name == "--display-lines") options.display_lines = std::stoi(value());
        else if (name == "--seed") options.seed = uint32_t(std::stoul(value()));
        else if (name == "--stall") options.stall = std::stod(value());
        else if (name == "--drift") options.drift = std::stod(value());
        else if (name == "--view") options.view = value();
        else if (name == "--sequence") options.sequence = value();
        else if (name == "--results") options.results = value();
        else if (name == "--scene") options.scene = value();
        else if (name == "--settings") options.settings = value();
        else if (name == "--backdoor") options.backdoor = true;
        else if (name == "--limit-ms") options.limit_ms = std::stod(value());
        else usage();
    }
    bool size_ok = options.width % 2 == 0 && options.width >= 16 && options.width <= 640 && options.height >= 8 &&
                   options.height <= 400;
    if (!size_ok || options.pairs < 1 || options.pairs > 8 || options.band_rows < 0 || options.display_lines < 2 ||
        options.display_lines > 800) {
        std::printf("bad frame size, pair count, band rows or display lines\n");
        std::exit(2);
    }
    return options;
}

class Bench : public Runner {
public:
    explicit Bench(const Options& options)
        : options_(options),
          clocks_(options.seed, options.drift),
          sdram_(options.seed),
          usb_(options.seed * 7 + 1, options.stall),
          host(usb_, *this)
    {
        context_.randReset(2);
        context_.randSeed(int(options.seed));
        top_.reset(new Vflowref_system{&context_});

        mem_ = clocks_.add("mem", 125.0);
        sys_ = clocks_.add("sys", 62.5);
        core_ = clocks_.add("core", 50.0);
        pix_ = clocks_.add("pix", 71.0);
        usb_clock_ = clocks_.add("usb", 60.0);

        Vflowref_system& top = *top_;
        top.clk_mem = top.clk_sys = top.clk_core = top.clk_pix = top.clk_usb = 0;
        top.pll_a_locked = top.pll_b_locked = top.pll_c_locked = 0;
        top.button_reset_n = 0;
        top.sdram_dq_in = 0;
        top.usb_d_in = 0;
        top.usb_rxf_n = 1;
        top.usb_txe_n = 1;
        top.eval();
    }

    ~Bench() override { top_->final(); }

    bool run_until(const std::function<bool()>& done, double timeout_us) override
    {
        double end = clocks_.now_ps() + timeout_us * 1e6;
        while (!done()) {
            if (clocks_.now_ps() > end || failed())
                return false;
            if (clocks_.now_ps() > options_.limit_ms * 1e9) {
                std::printf("simulation limit of %.1f ms reached\n", options_.limit_ms);
                return false;
            }
            step();
        }
        return true;
    }

    void run_for(double microseconds)
    {
        double end = clocks_.now_ps() + microseconds * 1e6;
        run_until([&] { return clocks_.now_ps() >= end; }, microseconds + 1);
    }

    bool failed() const { return !sdram_.errors().empty() || !usb_.errors().empty() || !host.errors().empty(); }

    // the raster moves on quickly while nothing is shown, because a frame at 71 MHz costs minutes
    void pix_speedup(double factor) { clocks_.set_speedup(pix_, factor); }

    void report_errors() const
    {
        for (const auto& error : sdram_.errors())
            std::printf("%s\n", error.c_str());
        for (const auto& error : usb_.errors())
            std::printf("%s\n", error.c_str());
        for (const auto& error : host.errors())
            std::printf("%s\n", error.c_str());
    }

    double now_us() const { return clocks_.now_ps() * 1e-6; }
    uint64_t core_edges() const { return clocks_.clock(core_).rising_edges; }
    SdramModel& sdram() { return sdram_; }
    UsbFifoDevice& usb() { return usb_; }
    DisplayMonitor& display() { return display_; }

    uint64_t sys_edges() const { return clocks_.clock(sys_).rising_edges; }

    // sys edge count at each AUTO REFRESH the sdram model accepted
    const std::vector<uint64_t>& refresh_edges() const { return refresh_edges_; }

    // sys cycles with trace_trigger high, and its rising edges, since the last clear
    uint64_t trigger_high_cycles() const { return trigger_high_cycles_; }
    uint64_t trigger_rises() const { return trigger_rises_; }
    bool trigger_pin() const { return trigger_level_; }
    void clear_trigger_counts() { trigger_high_cycles_ = trigger_rises_ = 0; }

    // the counter flop itself, so a step can be measured while the core register file is closed
    bool cycle_counter(uint32_t& value) const { return probe_counter(*top_->rootp, value, 0); }

    HostDriver host;

private:
    void step()
    {
        Vflowref_system& top = *top_;
        double now = clocks_.advance(toggled_);
        context_.time(uint64_t(now));

        // board resets: plls lock at 1 us, button released at 2 us
        top.pll_a_locked = top.pll_b_locked = top.pll_c_locked = now >= 1e6;
        top.button_reset_n = now >= 2e6;

        bool mem_rise = false;
        bool usb_rise = false;
        bool pix_rise = false;
        bool sys_rise = false;
        SdramPins sdram_pins;
        UsbPins usb_pins;
        for (int index : toggled_) {
            bool level = clocks_.clock(index).level;
            if (index == mem_ && level) {
                mem_rise = true;
                sdram_pins = sample_sdram();
            }
            if (index == usb_clock_ && level) {
                usb_rise = true;
                usb_pins = sample_usb();
            }
            pix_rise |= index == pix_ && level;
            sys_rise |= index == sys_ && level;
        }

        top.clk_mem = clocks_.clock(mem_).level;
        top.clk_sys = clocks_.clock(sys_).level;
        top.clk_core = clocks_.clock(core_).level;
        top.clk_pix = clocks_.clock(pix_).level;
        top.clk_usb = clocks_.clock(usb_clock_).level;
        top.eval();

        if (sys_rise) {
            trigger_rises_ += top.trace_trigger && !trigger_level_;
            trigger_level_ = top.trace_trigger;
            trigger_high_cycles_ += trigger_level_;
        }

        if (pix_rise) {
            VideoPins video;
            video.de = top.video_de;
            video.hsync = top.video_hsync;
            video.vsync = top.video_vsync;
            video.rgb = uint32_t(top.video_r) << 16 | uint32_t(top.video_g) << 8 | top.video_b;
            display_.sample(video);
        }

        if (mem_rise) {
            sdram_.rising_edge(sdram_pins, now);
            top.sdram_dq_in = sdram_.dq_in();
            while (refresh_edges_.size() < sdram_.counts().refreshes)
                refresh_edges_.push_back(clocks_.clock(sys_).rising_edges);
        }
        if (usb_rise) {
            usb_.rising_edge(usb_pins);
            usb_.after_edge(sample_usb());
            top.usb_d_in = usb_.d_in();
            top.usb_rxf_n = usb_.rxf_n();
            top.usb_txe_n = usb_.txe_n();
        }
        if (mem_rise || usb_rise)
            top.eval();
    }

    SdramPins sample_sdram() const
    {
        const Vflowref_system& top = *top_;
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

    UsbPins sample_usb() const
    {
        const Vflowref_system& top = *top_;
        UsbPins pins;
        pins.d_out = top.usb_d_out;
        pins.d_oe = top.usb_d_oe != 0;
        pins.rd_n = top.usb_rd_n;
        pins.wr_n = top.usb_wr_n;
        pins.oe_n = top.usb_oe_n;
        return pins;
    }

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

    Options options_;
    VerilatedContext context_;
    std::unique_ptr<Vflowref_system> top_;
    ClockSet clocks_;
    SdramModel sdram_;
    UsbFifoDevice usb_;
    DisplayMonitor display_;
    std::vector<int> toggled_;
    std::vector<uint64_t> refresh_edges_;
    uint64_t trigger_high_cycles_ = 0, trigger_rises_ = 0;
    bool trigger_level_ = false;
    int mem_ = 0, sys_ = 0, core_ = 0, pix_ = 0, usb_clock_ = 0;
};

struct Results {
    std::vector<std::pair<std::string, std::string>> lines;

    void add(const std::string& key, const std::string& value) { lines.push_back({key, value}); }
    void add(const std::string& key, uint64_t value) { add(key, std::to_string(value)); }

    void write(const std::string& path) const
    {
        if (path.empty())
            return;
        std::ofstream file(path);
        for (const auto& line : lines)
            file << line.first << " " << line.second << "\n";
    }
};

static std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

// register map
namespace address {
constexpr uint32_t sys_id = 0x0000'0000;
constexpr uint32_t sys_version = 0x0000'0004;
constexpr uint32_t sys_scratch = 0x0000'0008;
constexpr uint32_t reset_pulse = 0x0000'0010;
constexpr uint32_t reset_hold = 0x0000'0014;
constexpr uint32_t reset_status = 0x0000'0018;
constexpr uint32_t core_run = 0x0000'0020;
constexpr uint32_t core_step = 0x0000'0024;
constexpr uint32_t core_state = 0x0000'0028;
constexpr uint32_t sdram_status = 0x0002'0000;
constexpr uint32_t sdram_refresh_count = 0x0002'0004;
constexpr uint32_t sdram_read_bursts = 0x0002'000C;
constexpr uint32_t sdram_write_bursts = 0x0002'0010;
constexpr uint32_t sdram_error_tokens = 0x0002'0014;
constexpr uint32_t display_control = 0x0003'0000;
constexpr uint32_t display_status = 0x0003'0004;
constexpr uint32_t underrun_count = 0x0003'0008;
constexpr uint32_t display_frame_tag = 0x0003'000C;
constexpr uint32_t color_scale = 0x0003'0010;
constexpr uint32_t underrun_color = 0x0003'0014;
constexpr uint32_t frame_requests = 0x0003'0018;
constexpr uint32_t trace_control = 0x0004'0000;
constexpr uint32_t trace_status = 0x0004'0004;
constexpr uint32_t trigger_code = 0x0004'0008;
constexpr uint32_t trigger_mask = 0x0004'000C;
constexpr uint32_t pretrigger_depth = 0x0004'0010;
constexpr uint32_t sample_interval = 0x0004'0014;
constexpr uint32_t trigger_hold = 0x0004'0018;
constexpr uint32_t lost_events = 0x0004'001C;
constexpr uint32_t entry_count = 0x0004'0020;
constexpr uint32_t trigger_index = 0x0004'0024;
constexpr uint32_t read_index = 0x0004'0028;
constexpr uint32_t read_data0 = 0x0004'002C;
constexpr uint32_t read_data1 = 0x0004'0030;
constexpr uint32_t read_data2 = 0x0004'0034;
constexpr uint32_t stall_minimum = 0x0004'0038;
constexpr uint32_t dma = 0x0001'0000;
constexpr uint32_t core = 0x0010'0000;
constexpr uint32_t unmapped = 0x0008'0000;

constexpr uint32_t dma_control = 0x00, dma_status = 0x04, dma_next = 0x08, dma_frame_head = 0x0C;
constexpr uint32_t dma_desc_count = 0x10, dma_byte_count = 0x14, dma_last_status = 0x18, dma_frame_tag = 0x1C;
constexpr uint32_t push_read = 0x20, push_write = 0x24, push_length = 0x28, push_control = 0x2C;
constexpr uint32_t push_status = 0x30, push_actual = 0x34;

constexpr uint32_t core_id = 0x000, core_control = 0x004, core_status = 0x008, width = 0x00C, height = 0x010;
constexpr uint32_t threshold = 0x014, fail_factor = 0x018, frame_count = 0x01C, frame_cycles = 0x020;
constexpr uint32_t cycle_counter = 0x024, stall_cycles = 0x028, range = 0x1000;

uint32_t channel(int number, uint32_t offset) { return dma + 0x100u * uint32_t(number) + offset; }
}

namespace control {
constexpr uint32_t owned = 1, start_of_frame = 2, end_of_frame = 4, end_of_chain = 16, to_memory = 32;
}

struct Descriptor {
    uint32_t address;
    uint32_t read_address, write_address, length, next, frame_tag, control;
    int pair;
};

struct Clip {
    std::vector<flowref::Frame> guides, fwd, bwd;
};

// textured background and one square object, each with its own motion per pair
static Clip make_clip(const Options& options, std::mt19937& random)
{
    int width = options.width;
    int height = options.height;
    Clip clip;

    struct Motion { int background_u, background_v, object_u, object_v; };
    const Motion motions[] = {{20, -12, -40, 24}, {0, 128, 56, -130}, {-33, 7, 129, 0}, {5, -128, 0, 16}};

    int size = std::max(4, std::min(width, height) / 3);
    int object_x = width / 3;
    int object_y = height / 4;
    int background_x = 0;
    int background_y = 0;
    auto texture = [&](int x, int y, uint32_t salt) {
        uint32_t value = uint32_t(x) * 0x9E3779B1u ^ uint32_t(y) * 0x85EBCA77u ^ salt;
        value ^= value >> 15;
        value *= 0x2C1B3C6Du;
        value ^= value >> 12;
        return value;
    };

    for (int frame = 0; frame <= options.pairs; frame++) {
        flowref::Frame guide(size_t(width) * height);
        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                bool inside = x >= object_x && x < object_x + size && y >= object_y && y < object_y + size;
                uint32_t noise = inside ? texture(x - object_x, y - object_y, 77) : texture(x - background_x, y - background_y, 5);
                uint32_t base = inside ? 0xC83020u : 0x3070A0u;
                uint32_t word = 0;
                for (int shift : {16, 8, 0}) {
                    int channel = int((base >> shift) & 0xFF) + int((noise >> shift) & 0x1F) - 16;
                    word |= uint32_t(std::clamp(channel, 0, 255)) << shift;
                }
                guide[size_t(y) * width + x] = word;
            }
        }
        clip.guides.push_back(guide);

        if (frame == options.pairs)
            break;
        const Motion& motion = motions[frame % 4];
        // exactly eight rows stays exact, so the limit case reaches the core
        auto noisy = [&](int value) {
            if (value == 128 || value == -128)
                return value;
            int noise = int(random() % 7) - 3;
            if (random() % 100 == 0)
                noise += int(random() % 401) - 200;
            return value + noise;
        };
        auto word = [](int u, int v) { return (uint32_t(u & 0x7FFF) << 17) | (uint32_t(v & 0x7FFF) << 2); };

        int next_object_x = object_x + motion.object_u / 16;
        int next_object_y = object_y + motion.object_v / 16;
        flowref::Frame fwd(size_t(width) * height), bwd(size_t(width) * height);
        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                bool inside = x >= object_x && x < object_x + size && y >= object_y && y < object_y + size;
                bool inside_next = x >= next_object_x && x < next_object_x + size && y >= next_object_y &&
                                   y < next_object_y + size;
                int u = inside ? motion.object_u : motion.background_u;
                int v = inside ? motion.object_v : motion.background_v;
                fwd[size_t(y) * width + x] = word(noisy(u), noisy(v)) | (random() & 3);
                u = inside_next ? motion.object_u : motion.background_u;
                v = inside_next ? motion.object_v : motion.background_v;
                bwd[size_t(y) * width + x] = word(noisy(-u), noisy(-v)) | (random() & 3);
            }
        }
        clip.fwd.push_back(fwd);
        clip.bwd.push_back(bwd);
        object_x = next_object_x;
        object_y = next_object_y;
        background_x += motion.background_u / 16;
        background_y += motion.background_v / 16;
    }
    return clip;
}

class SystemTest {
public:
    explicit SystemTest(const Options& options) : options_(options), bench_(options), host_(bench_.host) {}

    int run()
    {
        results_.add("view", options_.view);
        results_.add("size", std::to_string(options_.width) + "x" + std::to_string(options_.height));
        results_.add("pairs", uint64_t(options_.pairs));
        results_.add("seed", uint64_t(options_.seed));
        if (options_.sequence == "standin")
            standin();
        else if (options_.sequence == "control")
            control();
        else
            full();

        bench_.report_errors();
        CHECK(!bench_.failed());
        const auto& counts = bench_.sdram().counts();
        std::printf("sdram: %" PRIu64 " activates, %" PRIu64 " reads, %" PRIu64 " writes, %" PRIu64
                    " refreshes, at most %d refreshes owed\n",
                    counts.activates, counts.reads, counts.writes, counts.refreshes, counts.most_refreshes_owed);
        std::printf("simulated %.1f us\n", bench_.now_us());
        results_.add("simulated_us", std::to_string(int64_t(bench_.now_us())));
        results_.write(options_.results);
        return tally::finish();
    }

private:
    void identify()
    {
        uint32_t id = 0;
        CHECK_EQUAL(host_.read_register(address::sys_id, id), 0);
        CHECK_EQUAL(id, 0x464C5250u);
        uint32_t version = host_.read(address::sys_version);
        CHECK_EQUAL(version, 0x00010000u);
        host_.write(address::sys_scratch, 0xA5C30F96u);
        CHECK_EQUAL(host_.read(address::sys_scratch), 0xA5C30F96u);

        uint32_t data = 0x1234;
        CHECK_EQUAL(host_.read_register(address::unmapped, data), 1);
        CHECK_EQUAL(data, 0u);
        CHECK(host_.unknown_opcode(0x5A));
        results_.add("sys_id", hex(id));
    }

    void standin()
    {
        tally::run("reset and identification", [&] {
            bench_.run_for(5);
            identify();
        });

        tally::run("stream loop", [&] {
            std::vector<uint64_t> words;
            std::mt19937_64 random(options_.seed);
            for (int i = 0; i < 200; i++)
                words.push_back(random());
            CHECK_EQUAL(host_.stream_out(words), 0);
            std::vector<uint64_t> back;
            CHECK(host_.stream_in(200, back));
            CHECK(back == words);
        });

        tally::run("sdram bring-up", [&] {
            CHECK(bench_.run_until([&] { return bench_.sdram().initialized(); }, 150));
            bench_.run_for(100);
            CHECK_EQUAL(host_.read(0x0002'0000), 3u);
            CHECK(bench_.sdram().counts().refreshes >= 8);
        });
    }

    void load(uint32_t base, const flowref::Frame& frame)
    {
        if (options_.backdoor) {
            for (size_t i = 0; i < frame.size(); i++)
                bench_.sdram().poke(base + 4 * uint32_t(i), frame[i]);
            return;
        }
        std::vector<uint64_t> words((frame.size() + 1) / 2, 0);
        for (size_t i = 0; i < frame.size(); i++)
            words[i / 2] |= uint64_t(frame[i]) << (32 * (i % 2));
        push(address::push_write, base, uint32_t(words.size() * 8), control::owned | control::to_memory);
        CHECK_EQUAL(host_.stream_out(words), 0);
        wait_push(uint32_t(words.size() * 8));
    }

    bool fetch(uint32_t base, size_t count, flowref::Frame& frame)
    {
        push(address::push_read, base, uint32_t(count * 4), control::owned);
        std::vector<uint64_t> words;
        if (!host_.stream_in(uint32_t((count + 1) / 2), words))
            return false;
        frame.assign(count, 0);
        for (size_t i = 0; i < count; i++)
            frame[i] = uint32_t(words[i / 2] >> (32 * (i % 2)));
        wait_push(uint32_t(count * 4));
        return true;
    }

    void push(uint32_t address_register, uint32_t address, uint32_t length, uint32_t control_word)
    {
        host_.write(address::channel(7, address::push_read), address_register == address::push_read ? address : 0);
        host_.write(address::channel(7, address::push_write), address_register == address::push_write ? address : 0);
        host_.write(address::channel(7, address::push_length), length);
        host_.write(address::channel(7, address::push_control), control_word);
        pushed_++;
    }

    // completion is judged by the channel's descriptor count, then the push status is checked
    void wait_push(uint32_t length)
    {
        uint32_t count = 0;
        bool done = bench_.run_until(
            [&] {
                count = host_.read(address::channel(7, address::dma_desc_count));
                return count >= pushed_ || bench_.failed();
            },
            200 + length * 0.05);
        CHECK(done);
        CHECK_EQUAL(count, pushed_);
        uint32_t status = host_.read(address::channel(7, address::push_status));
        CHECK_EQUAL(status & 0xF2u, 0u);
        CHECK_EQUAL(host_.read(address::channel(7, address::push_actual)), length);
    }

    uint32_t frame_address(int slot) const { return uint32_t(slot) * 0x10'0000u; }
    uint32_t list_address(int channel) const { return 0x0500'0000u + uint32_t(channel) * 0x1'0000u; }

    // channel 6 takes its frames from here, and channel 4 names it in its frame tags
    uint32_t display_list_address() const { return list_address(6); }

    // lists for channels 0 to 5, one descriptor per row band
    void build_lists()
    {
        int width = options_.width;
        int height = options_.height;
        int band = options_.band_rows == 0 ? height : std::min(options_.band_rows, height);

        for (int channel = 0; channel < 6; channel++) {
            std::vector<Descriptor> list;
            uint32_t where = list_address(channel);
            for (int pair = 0; pair < options_.pairs; pair++) {
                int slot = 0;
                switch (channel) {
                case 0: slot = 16 + pair; break;
                case 1: slot = 32 + pair; break;
                case 2: slot = pair; break;
                case 3: slot = pair + 1; break;
                case 4: slot = 48 + pair; break;
                default: slot = 64 + pair; break;
                }
                for (int row = 0; row < height; row += band) {
                    int rows = std::min(band, height - row);
                    uint32_t data = frame_address(slot) + uint32_t(row * width * 4);
                    Descriptor descriptor{};
                    descriptor.address = where;
                    descriptor.read_address = channel < 4 ? data : 0;
                    descriptor.write_address = channel < 4 ? 0 : data;
                    descriptor.length = uint32_t(rows * width * 4);
                    descriptor.next = where + 32;
                    descriptor.frame_tag = channel == 4 ? display_list_address() : 0x100u * uint32_t(channel) + uint32_t(pair);
                    descriptor.control = control::owned;
                    if (row == 0)
                        descriptor.control |= control::start_of_frame;
                    if (row + rows == height)
                        descriptor.control |= control::end_of_frame;
                    descriptor.pair = pair;
                    list.push_back(descriptor);
                    where += 32;
                }
            }
            list.back().control |= control::end_of_chain;

            // the last next pointer names a spare, unowned descriptor
            std::vector<uint32_t> image;
            for (const Descriptor& descriptor : list) {
                uint32_t words[8] = {descriptor.read_address, descriptor.write_address, descriptor.length,
                                     descriptor.next, 0, 0, descriptor.frame_tag, descriptor.control};
                image.insert(image.end(), words, words + 8);
            }
            image.insert(image.end(), 8, 0u);
            load(list_address(channel), image);
            lists_[channel] = list;
        }
    }

    void program_core(const flowref::Settings& settings)
    {
        host_.write(address::core_run, 1);
        CHECK_EQUAL(host_.read(address::core + address::core_id), 0x464C5752u);
        host_.write(address::core + address::width, uint32_t(settings.width));
        host_.write(address::core + address::height, uint32_t(settings.height));
        host_.write(address::core + address::threshold, settings.threshold);
        host_.write(address::core + address::fail_factor, settings.fail_factor);
        for (uint32_t i = 0; i < 766; i++)
            host_.write(address::core + address::range + 4 * i, settings.range[i]);

        for (uint32_t offset : {address::width, address::height, address::threshold, address::fail_factor}) {
            uint32_t value = host_.read(address::core + offset);
            record_register(address::core + offset, value);
        }
        CHECK_EQUAL(host_.read(address::core + address::width), uint32_t(settings.width));
        CHECK_EQUAL(host_.read(address::core + address::height), uint32_t(settings.height));
        CHECK_EQUAL(host_.read(address::core + address::threshold), uint32_t(settings.threshold));
        CHECK_EQUAL(host_.read(address::core + address::fail_factor), uint32_t(settings.fail_factor));
        CHECK_EQUAL(host_.read(address::core + address::range + 4 * 765), uint32_t(settings.range[765]));
        host_.write(address::core + address::core_control, 1);
    }

    static constexpr uint32_t stall_minimum_reset = 32;

    struct Recording {
        std::vector<TraceEntry> entries;
        uint32_t status = 0, count = 0, trigger = 0, lost = 0, depth = 0, interval = 0, minimum = 0;
        uint64_t armed_lo = 0, armed_hi = 0, checksum = 0;
        bool read = false;
    };

    void configure_trace(uint32_t trigger_code, uint32_t depth, uint32_t interval, uint32_t hold, Recording& recording)
    {
        recording = Recording();
        recording.depth = depth;
        recording.interval = interval;
        const std::pair<uint32_t, uint32_t> settings[] = {{address::trigger_code, trigger_code},
                                                          {address::trigger_mask, 0xFFFF},
                                                          {address::pretrigger_depth, depth},
                                                          {address::sample_interval, interval},
                                                          {address::trigger_hold, hold}};
        for (const auto& setting : settings)
            CHECK_EQUAL(host_.write_register(setting.first, setting.second), 0);
        for (const auto& setting : settings)
            CHECK_EQUAL(host_.read(setting.first), setting.second);
        recording.minimum = host_.read(address::stall_minimum);
        CHECK_EQUAL(recording.minimum, stall_minimum_reset);
    }

    // sent raw, so the sys edges at its last byte and at its reply bound the cycle before timestamp 0
    void arm_trace(uint32_t control_word, Recording& recording)
    {
        auto& replies = bench_.usb().received();
        CHECK(replies.empty());
        std::vector<uint8_t> packet{0x01};
        for (uint32_t value : {address::trace_control, control_word})
            for (int i = 0; i < 4; i++)
                packet.push_back(uint8_t(value >> (8 * i)));
        bench_.usb().send(packet);
        CHECK(wait_until([&] { return bench_.usb().pending() == 0; }, 100));
        recording.armed_lo = bench_.sys_edges();
        CHECK(wait_until([&] { return replies.size() >= 2; }, 100));
        recording.armed_hi = bench_.sys_edges();
        CHECK_EQUAL(replies.size(), size_t(2));
        if (replies.size() == 2) {
            CHECK_EQUAL(replies[0], 0x81);
            CHECK_EQUAL(replies[1], 0);
        }
        replies.clear();
    }

    void arm_default_trace(Recording& recording)
    {
        recording = Recording();
        for (uint32_t where : {address::trigger_code, address::trigger_mask, address::pretrigger_depth,
                               address::sample_interval, address::trigger_hold})
            CHECK_EQUAL(host_.read(where), 0u);
        CHECK_EQUAL(host_.read(address::trace_control), 0u);
        recording.minimum = host_.read(address::stall_minimum);
        CHECK_EQUAL(recording.minimum, stall_minimum_reset);
        arm_trace(1, recording);
    }

    // a frame pair at the reset settings loses no event, and its record follows the chapter's rules
    void check_default_trace(Recording& recording)
    {
        host_.write(address::trace_control, 4);
        read_trace(recording);
        report_recording("default", recording);
        CHECK_EQUAL(recording.status, 0x00u);
        CHECK_EQUAL(recording.lost, 0u);

        std::vector<trace::ChannelList> lists;
        for (uint32_t channel = 0; channel < 6; channel++) {
            trace::ChannelList list = channel_list(channel, lists_[channel]);
            list.from_start = list.whole = true;
            lists.push_back(list);
        }
        trace::Window window = trace::window_of(recording.entries, !(recording.status & 8));
        trace::RefreshTiming timing;
        timing.model_edges = &bench_.refresh_edges();
        timing.armed_lo = recording.armed_lo;
        timing.armed_hi = recording.armed_hi;
        trace::Faults faults("trace default recording");
        int needed = 0;
        trace::check_codes(recording.entries, faults);
        int events = trace::check_dma(recording.entries, lists, recording.lost, needed, faults);
        std::vector<int> stalls = trace::check_stalls(recording.entries, window, recording.minimum, recording.lost,
                                                      needed, faults);
        int refreshes = trace::check_refresh(recording.entries, window, timing, recording.lost, needed, faults);
        std::printf("trace default recording: %d descriptor events, %d refreshes, starts per crossing", events,
                    refreshes);
        for (int count : stalls)
            std::printf(" %d", count);
        std::printf(", at least %d lost\n", needed);
        CHECK(recording.read);
        CHECK(events > 0);
        CHECK_EQUAL(faults.count(), 0);
        CHECK_EQUAL(needed, 0);
    }

    bool wait_trace_done(double timeout_us)
    {
        return wait_until([&] { return (host_.read(address::trace_status) & 4) != 0; }, timeout_us);
    }

    // every entry from logical index 0, three reads each, sent in batches without USB stalls
    void read_trace(Recording& recording)
    {
        recording.status = host_.read(address::trace_status);
        recording.count = host_.read(address::entry_count);
        recording.trigger = host_.read(address::trigger_index);
        recording.lost = host_.read(address::lost_events);
        recording.entries.clear();
        CHECK(recording.count <= 4096);
        if (recording.count > 4096)
            return;
        host_.write(address::read_index, 0);

        bench_.usb().set_stall_share(0);
        auto& replies = bench_.usb().received();
        const uint32_t batch = 128;
        bool ok = true;
        for (uint32_t at = 0; at < recording.count && ok; at += batch) {
            uint32_t entries = std::min(batch, recording.count - at);
            std::vector<uint8_t> bytes;
            for (uint32_t i = 0; i < entries; i++)
                for (uint32_t where : {address::read_data0, address::read_data1, address::read_data2}) {
                    bytes.push_back(0x02);
                    for (int k = 0; k < 4; k++)
                        bytes.push_back(uint8_t(where >> (8 * k)));
                }
            bench_.usb().send(bytes);
            size_t length = 18 * size_t(entries);
            ok = wait_until([&] { return replies.size() >= length; }, 50 + entries);
            ok = ok && replies.size() == length;
            for (uint32_t i = 0; i < entries && ok; i++) {
                uint32_t words[3];
                for (int k = 0; k < 3; k++) {
                    size_t base = 18 * size_t(i) + 6 * size_t(k);
                    ok &= replies[base] == 0x82 && replies[base + 1] == 0;
                    words[k] = uint32_t(replies[base + 2]) | uint32_t(replies[base + 3]) << 8 |
                               uint32_t(replies[base + 4]) << 16 | uint32_t(replies[base + 5]) << 24;
                }
                ok &= words[2] < 0x100;
                TraceEntry entry;
                entry.code = words[0] >> 24;
                entry.payload = words[0] & 0xFFFFFF;
                entry.timestamp = words[1];
                entry.source = words[2] & 0xFF;
                recording.entries.push_back(entry);
            }
            replies.clear();
        }
        bench_.usb().set_stall_share(options_.stall);
        CHECK(ok);
        CHECK_EQUAL(host_.read(address::read_index), recording.count % 4096);
        recording.read = ok;

        uint64_t checksum = 0xCBF29CE484222325ull;
        for (const TraceEntry& entry : recording.entries)
            for (uint32_t word : {entry.source, entry.timestamp, entry.code << 24 | entry.payload})
                checksum = (checksum ^ word) * 0x100000001B3ull;
        recording.checksum = checksum;
    }

    void report_recording(const char* name, const Recording& recording)
    {
        std::map<std::string, int> kinds;
        for (const TraceEntry& entry : recording.entries) {
            std::string kind = "level";
            if (entry.source < 8)
                kind = "dma";
            else if (entry.source < 16)
                kind = entry.code < 0x30 ? "stall" : entry.code == trace::refresh ? "refresh" : "control";
            else if (entry.source == trace::marker_source)
                kind = "marker";
            kinds[kind]++;
        }
        std::printf("%s: TRACE_STATUS 0x%02x, ENTRY_COUNT %u, TRIGGER_INDEX %u, LOST_EVENTS %u, last timestamp %u,",
                    name, recording.status, recording.count, recording.trigger, recording.lost,
                    recording.entries.empty() ? 0u : recording.entries.back().timestamp);
        for (const auto& kind : kinds)
            std::printf(" %s %d", kind.first.c_str(), kind.second);
        std::printf("\n");
        char text[32];
        std::snprintf(text, sizeof text, "0x%016" PRIx64, recording.checksum);
        std::string key = std::string("trace_") + name;
        results_.add(key + "_checksum", text);
        results_.add(key + "_entries", uint64_t(recording.count));
        results_.add(key + "_status", hex(recording.status));
    }

    void record_register(uint32_t where, uint32_t value)
    {
        results_.add("register " + hex(where), hex(value));
    }

    // write-back before ownership, ownership only once both outputs finished the pair
    int ownership_violations()
    {
        int violations = 0;
        std::vector<bool> pair_done(size_t(options_.pairs), true);
        for (int channel : {4, 5})
            for (const Descriptor& descriptor : lists_[channel])
                if (!(bench_.sdram().peek(descriptor.address + 0x14) & 1))
                    pair_done[size_t(descriptor.pair)] = false;

        for (int channel = 0; channel < 6; channel++) {
            for (const Descriptor& descriptor : lists_[channel]) {
                uint32_t actual = bench_.sdram().peek(descriptor.address + 0x10);
                uint32_t status = bench_.sdram().peek(descriptor.address + 0x14);
                uint32_t control_word = bench_.sdram().peek(descriptor.address + 0x1C);
                bool owned = control_word & control::owned;
                bool problem = false;
                if (!owned && !(status & 1))
                    problem = true;
                if (!owned && !pair_done[size_t(descriptor.pair)])
                    problem = true;
                if ((status & 1) && actual != descriptor.length)
                    problem = true;
                if (status & 2)
                    problem = true;
                if (problem && violations < 8)
                    std::printf("descriptor 0x%08x (channel %d, pair %d): actual %u of %u, status 0x%08x, control 0x%08x\n",
                                descriptor.address, channel, descriptor.pair, actual, descriptor.length, status,
                                control_word);
                violations += problem;
            }
        }
        return violations;
    }

    void full()
    {
        flowref::Settings settings = options_.settings.empty() ? flowref::default_settings()
                                                               : flowref::load_settings(options_.settings);
        settings.width = options_.width;
        settings.height = options_.height;
        std::mt19937 random(options_.seed);
        Clip clip = make_clip(options_, random);
        if (!options_.scene.empty()) {
            clip.guides[0] = flowref::load_frame(options_.scene + "/guide0.bin", options_.width, options_.height);
            clip.guides[1] = flowref::load_frame(options_.scene + "/guide1.bin", options_.width, options_.height);
            clip.fwd[0] = flowref::load_frame(options_.scene + "/fwd.bin", options_.width, options_.height);
            clip.bwd[0] = flowref::load_frame(options_.scene + "/bwd.bin", options_.width, options_.height);
        }

        tally::run("reset and identification", [&] {
            bench_.run_for(5);
            identify();
        });

        tally::run("sdram initialization", [&] {
            CHECK(bench_.run_until([&] { return bench_.sdram().initialized(); }, 200));
        });

        // the clip load runs under a recording that a host trigger stops part-way, after the ring has wrapped
        const uint32_t clip_depth = 512, clip_interval = 128, clip_hold = 200;
        tally::run("trace clip recording", [&] {
            configure_trace(0, clip_depth, clip_interval, clip_hold, clip_trace_);
            bench_.clear_trigger_counts();
            arm_trace(1, clip_trace_);
            CHECK_EQUAL(host_.read(address::trace_status), 1u);
            CHECK_EQUAL(host_.write_register(address::pretrigger_depth, 7), 1);
            CHECK_EQUAL(host_.read(address::pretrigger_depth), clip_depth);
        });

        // guides through pushed descriptors, flow fields through a list on channel 7 after the host trigger
        uint64_t list_done_edge = 0;
        tally::run("clip load", [&] {
            for (int frame = 0; frame <= options_.pairs; frame++)
                load(frame_address(frame), clip.guides[size_t(frame)]);
            host_.write(address::trace_control, 2);
            host_.write(address::trace_control, 2);
            std::vector<std::pair<uint32_t, const flowref::Frame*>> fields;
            for (int pair = 0; pair < options_.pairs; pair++) {
                fields.push_back({frame_address(16 + pair), &clip.fwd[size_t(pair)]});
                fields.push_back({frame_address(32 + pair), &clip.bwd[size_t(pair)]});
            }
            if (options_.backdoor) {
                for (const auto& field : fields)
                    load(field.first, *field.second);
            } else {
                load_list(fields);
            }
            list_done_edge = bench_.sys_edges();
            build_lists();
            size_t pixels = size_t(options_.width) * options_.height;
            int wrong = 0;
            for (int pair = 0; pair < options_.pairs; pair++)
                for (size_t i = 0; i < pixels; i++) {
                    wrong += bench_.sdram().peek(frame_address(16 + pair) + 4 * uint32_t(i)) != clip.fwd[size_t(pair)][i];
                    wrong += bench_.sdram().peek(frame_address(32 + pair) + 4 * uint32_t(i)) != clip.bwd[size_t(pair)][i];
                }
            CHECK_EQUAL(wrong, 0);
        });

        // the second FORCE adds an entry that is not a trigger
        tally::run("trace clip recording", [&] {
            bool done = wait_trace_done(3000);
            CHECK(done);
            if (!done)
                host_.write(address::trace_control, 4);
            bench_.run_for(clip_hold / 62.5 + 1);
            read_trace(clip_trace_);
            report_recording("clip", clip_trace_);
            const Recording& recording = clip_trace_;
            // a clip loaded by backdoor leaves too few entries to wrap the
            // ring or fill the pre-trigger depth, so the figures follow the entries
            if (options_.backdoor) {
                CHECK_EQUAL(recording.status & 0x6u, 0x6u);
                CHECK_EQUAL((recording.status & 0x8u) != 0, recording.count == 4096u);
                CHECK(recording.trigger <= clip_depth);
            } else {
                CHECK_EQUAL(recording.status, 0x0Eu);
                CHECK_EQUAL(recording.count, 4096u);
                CHECK_EQUAL(recording.trigger, clip_depth);
            }
            CHECK_EQUAL(bench_.trigger_rises(), uint64_t(1));
            CHECK_EQUAL(bench_.trigger_high_cycles(), uint64_t(clip_hold));
            std::vector<size_t> forced;
            for (size_t i = 0; i < recording.entries.size(); i++)
                if (recording.entries[i].source == trace::marker_source && recording.entries[i].code == trace::host_trigger)
                    forced.push_back(i);
            CHECK_EQUAL(forced.size(), size_t(2));
            if (!forced.empty())
                CHECK_EQUAL(forced.front(), size_t(recording.trigger));

            // the list runs after the trigger entry and ends before the last entry
            clip_lists_.clear();
            if (!options_.backdoor) {
                trace::ChannelList list = channel_list(7, list7_);
                list.from_start = true;
                list.whole = !recording.entries.empty() &&
                             recording.entries.back().timestamp > list_done_edge - recording.armed_lo;
                CHECK(list.whole);
                clip_lists_.push_back(list);
            }
        });

        tally::run("core setup", [&] { program_core(settings); });

        // the first dispatch of channel 1 comes early, so the recording keeps everything from ARM
        const uint32_t pairs_depth = 2048, pairs_interval = 64;
        const uint32_t pairs_trigger = 1u << 8 | trace::dispatch;
        tally::run("trace pairs recording", [&] {
            configure_trace(pairs_trigger, pairs_depth, pairs_interval, 0, pairs_trace_);
            bench_.clear_trigger_counts();
            arm_trace(0x101, pairs_trace_);
            CHECK_EQUAL(host_.read(address::trace_status), 1u);
            CHECK_EQUAL(host_.read(address::trace_control), 0x100u);
        });

        size_t per_list = lists_[4].size();
        double start_us = bench_.now_us();
        tally::run("frame pairs", [&] {
            for (int channel = 0; channel < 6; channel++)
                host_.write(address::channel(channel, address::dma_next), list_address(channel));
            for (int channel : {4, 5, 0, 1, 2, 3})
                host_.write(address::channel(channel, address::dma_control), 1);

            int violations = 0;
            double budget = 400 + 0.2 * options_.pairs * options_.width * (options_.height + 11);
            bool done = bench_.run_until(
                [&] {
                    violations += ownership_violations();
                    uint32_t fwd = host_.read(address::channel(4, address::dma_desc_count));
                    uint32_t bwd = host_.read(address::channel(5, address::dma_desc_count));
                    return (fwd >= per_list && bwd >= per_list) || violations > 0 || bench_.failed();
                },
                budget);
            CHECK(done);
            CHECK_EQUAL(violations, 0);
        });
        std::printf("frame pairs took %.1f us\n", bench_.now_us() - start_us);

        // the core crossings stall in most cycles while the pair runs, so the recording ends early and loses events
        tally::run("trace pairs recording", [&] {
            uint64_t done_edge = 0;
            CHECK(wait_until(
                [&] {
                    for (int channel = 0; channel < 6; channel++)
                        for (const Descriptor& descriptor : lists_[channel])
                            if (!(bench_.sdram().peek(descriptor.address + 0x14) & 1))
                                return false;
                    done_edge = bench_.sys_edges();
                    return true;
                },
                100));
            bool done = wait_trace_done(2000);
            CHECK(done);
            CHECK(bench_.trigger_pin());

            // readout is exact only once the recording has ended
            if (!done)
                host_.write(address::trace_control, 4);
            read_trace(pairs_trace_);
            report_recording("pairs", pairs_trace_);
            const Recording& recording = pairs_trace_;
            bool wrapped = recording.status & 8;
            CHECK_EQUAL(recording.status, 0x16u);
            CHECK(recording.trigger < pairs_depth);
            CHECK_EQUAL(recording.count, recording.trigger + 4096 - pairs_depth);
            size_t first = recording.entries.size();
            for (size_t i = 0; i < recording.entries.size() && first == recording.entries.size(); i++)
                if ((recording.entries[i].source << 8 | recording.entries[i].code) == pairs_trigger)
                    first = i;
            CHECK_EQUAL(first, size_t(recording.trigger));

            pairs_lists_.clear();
            for (uint32_t channel = 0; channel < 6; channel++) {
                trace::ChannelList list = channel_list(channel, lists_[channel]);
                list.from_start = !wrapped;
                list.whole = !recording.entries.empty() &&
                             recording.entries.back().timestamp > done_edge - recording.armed_lo;
                pairs_lists_.push_back(list);
            }

            // CLEAR lowers the output and keeps the recording
            host_.write(address::trace_control, 4);
            CHECK_EQUAL(host_.read(address::trace_status), recording.status & ~0x10u);
            CHECK(!bench_.trigger_pin());
            CHECK_EQUAL(host_.read(address::entry_count), recording.count);
            CHECK_EQUAL(bench_.trigger_rises(), uint64_t(1));
        });
        check_recordings();

        tally::run("core registers", [&] {
            for (uint32_t offset : {address::frame_count, address::frame_cycles, address::stall_cycles,
                                    address::cycle_counter, address::core_status}) {
                uint32_t value = host_.read(address::core + offset);
                record_register(address::core + offset, value);
                std::printf("core register 0x%03x: %u\n", offset, value);
            }
            CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
            uint32_t cycles = host_.read(address::core + address::frame_cycles);
            results_.add("frame_cycles", cycles);
            CHECK(cycles >= uint32_t((options_.height + 11) * options_.width));
        });

        tally::run("dma registers", [&] {
            for (int channel = 0; channel < 8; channel++) {
                for (uint32_t offset : {address::dma_status, address::dma_frame_head, address::dma_desc_count,
                                        address::dma_byte_count, address::dma_last_status, address::dma_frame_tag}) {
                    uint32_t value = host_.read(address::channel(channel, offset));
                    record_register(address::channel(channel, offset), value);
                }
            }
            for (int channel = 0; channel < 6; channel++) {
                CHECK_EQUAL(host_.read(address::channel(channel, address::dma_desc_count)), uint32_t(lists_[channel].size()));
                CHECK_EQUAL(host_.read(address::channel(channel, address::dma_status)) & 2u, 0u);
            }
        });

        tally::run("descriptor write-back", [&] {
            bench_.run_for(20);
            int wrong = 0;
            for (int channel = 0; channel < 6; channel++) {
                for (const Descriptor& descriptor : lists_[channel]) {
                    uint32_t expected[8] = {descriptor.read_address, descriptor.write_address, descriptor.length,
                                            descriptor.next, descriptor.length, 1, descriptor.frame_tag,
                                            descriptor.control & ~control::owned};
                    for (uint32_t word = 0; word < 8; word++) {
                        uint32_t actual = bench_.sdram().peek(descriptor.address + 4 * word);
                        bool ok = word == 5 ? (actual & 0xF3u) == 1 : actual == expected[word];
                        if (!ok && wrong < 8)
                            std::printf("descriptor 0x%08x word %u: 0x%08x, expected 0x%08x\n", descriptor.address,
                                        word, actual, expected[word]);
                        wrong += !ok;
                    }
                }
            }
            CHECK_EQUAL(wrong, 0);
        });

        tally::run("refined fields", [&] {
            size_t pixels = size_t(options_.width) * options_.height;
            uint64_t checksum = 0xCBF29CE484222325ull;
            bool frontdoor = pixels * 4 <= 64 * 1024 && !options_.backdoor;
            for (int pair = 0; pair < options_.pairs; pair++) {
                flowref::RefineResult expected = flowref::refine(settings, clip.fwd[size_t(pair)], clip.bwd[size_t(pair)],
                                                                 clip.guides[size_t(pair)], clip.guides[size_t(pair) + 1]);
                for (int direction = 0; direction < 2; direction++) {
                    const flowref::Frame& model = direction == 0 ? expected.fwd : expected.bwd;
                    uint32_t base = frame_address((direction == 0 ? 48 : 64) + pair);
                    int wrong = 0;
                    for (size_t i = 0; i < pixels; i++) {
                        uint32_t actual = bench_.sdram().peek(base + 4 * uint32_t(i));
                        checksum = (checksum ^ actual) * 0x100000001B3ull;
                        if (actual != model[i] && wrong < 4)
                            std::printf("pair %d %s (%zu, %zu): 0x%08x, model 0x%08x\n", pair,
                                        direction == 0 ? "fwd" : "bwd", i % size_t(options_.width),
                                        i / size_t(options_.width), actual, model[i]);
                        wrong += actual != model[i];
                    }
                    CHECK_EQUAL(wrong, 0);
                    if (frontdoor) {
                        flowref::Frame read_back;
                        CHECK(fetch(base, pixels, read_back));
                        CHECK(read_back == model);
                    }
                }
            }
            char text[32];
            std::snprintf(text, sizeof text, "0x%016" PRIx64, checksum);
            results_.add("output_checksum", text);
        });
    }

    trace::ChannelList channel_list(uint32_t channel, const std::vector<Descriptor>& descriptors)
    {
        trace::ChannelList list;
        list.channel = channel;
        for (const Descriptor& descriptor : descriptors) {
            list.addresses.push_back(descriptor.address);
            list.lengths.push_back(descriptor.length);
        }
        return list;
    }

    // frames written by a list on channel 7 fed from one stream-out packet
    void load_list(const std::vector<std::pair<uint32_t, const flowref::Frame*>>& frames)
    {
        uint32_t where = list_address(7);
        list7_.clear();
        std::vector<uint64_t> words;
        flowref::Frame image;
        for (size_t k = 0; k < frames.size(); k++) {
            const flowref::Frame& frame = *frames[k].second;
            Descriptor descriptor{};
            descriptor.address = where;
            descriptor.write_address = frames[k].first;
            descriptor.length = uint32_t((frame.size() + 1) / 2 * 8);
            descriptor.next = where + 32;
            descriptor.frame_tag = 0x700u + uint32_t(k);
            descriptor.control = control::owned | control::to_memory;
            if (k + 1 == frames.size())
                descriptor.control |= control::end_of_chain;
            uint32_t fields[8] = {0, descriptor.write_address, descriptor.length, descriptor.next, 0, 0,
                                  descriptor.frame_tag, descriptor.control};
            image.insert(image.end(), fields, fields + 8);
            list7_.push_back(descriptor);
            where += 32;
            size_t base = words.size();
            words.resize(base + (frame.size() + 1) / 2, 0);
            for (size_t i = 0; i < frame.size(); i++)
                words[base + i / 2] |= uint64_t(frame[i]) << (32 * (i % 2));
        }
        load(list_address(7), image);

        host_.write(address::channel(7, address::dma_next), list_address(7));
        host_.write(address::channel(7, address::dma_control), 1);
        CHECK_EQUAL(host_.stream_out(words), 0);
        bool done = wait_until(
            [&] {
                for (const Descriptor& descriptor : list7_)
                    if ((bench_.sdram().peek(descriptor.address + 0x14) & 3) != 1)
                        return false;
                return true;
            },
            200);
        CHECK(done);
        host_.write(address::channel(7, address::dma_control), 0);
        pushed_ += uint32_t(list7_.size());
        CHECK_EQUAL(host_.read(address::channel(7, address::dma_desc_count)), pushed_);
        for (const Descriptor& descriptor : list7_) {
            CHECK_EQUAL(bench_.sdram().peek(descriptor.address + 0x10), descriptor.length);
            CHECK_EQUAL(bench_.sdram().peek(descriptor.address + 0x1C) & control::owned, 0u);
        }
    }

    // the rules of the trace chapter on both recordings of the full sequence
    void check_recordings()
    {
        struct Case {
            const char* name;
            const Recording* recording;
            const std::vector<trace::ChannelList>* lists;
            uint32_t moving, idle;
        };
        // channels 0 to 5 stream during the pairs, channel 7 writes during the
        // clip load. The output channels move only once the core has its first
        // rows, which a full-size pair (the backdoor run) reaches after the pairs
        // recording ends, so there channels 4 and 5 are not required to move.
        const uint32_t pairs_moving = options_.backdoor ? 0x0Fu : 0x3Fu;
        const Case cases[] = {{"clip", &clip_trace_, &clip_lists_, options_.backdoor ? 0u : 0x80u, 0x7F},
                              {"pairs", &pairs_trace_, &pairs_lists_, pairs_moving, 0xC0}};
        int needed[2] = {0, 0};
        auto window = [](const Recording& recording) { return trace::window_of(recording.entries, !(recording.status & 8)); };

        tally::run("trace order", [&] {
            for (const Case& item : cases) {
                trace::Faults faults(std::string("trace order, ") + item.name);
                trace::check_codes(item.recording->entries, faults);
                CHECK(item.recording->read);
                CHECK_EQUAL(faults.count(), 0);
            }
        });

        tally::run("trace dma events", [&] {
            for (size_t k = 0; k < 2; k++) {
                const Case& item = cases[k];
                trace::Faults faults(std::string("trace dma events, ") + item.name);
                int before = needed[k];
                int events = trace::check_dma(item.recording->entries, *item.lists, item.recording->lost, needed[k], faults);
                std::printf("trace dma events, %s: %d recorded, at least %d lost\n", item.name, events, needed[k] - before);
                CHECK(item.recording->read);
                CHECK_EQUAL(faults.count(), 0);
            }
        });

        tally::run("trace stalls", [&] {
            for (size_t k = 0; k < 2; k++) {
                const Case& item = cases[k];
                trace::Faults faults(std::string("trace stalls, ") + item.name);
                int before = needed[k];
                std::vector<int> stalls = trace::check_stalls(item.recording->entries, window(*item.recording),
                                                              item.recording->minimum, item.recording->lost, needed[k],
                                                              faults);
                std::printf("trace stalls, %s: starts per crossing", item.name);
                for (int count : stalls)
                    std::printf(" %d", count);
                std::printf(", at least %d lost\n", needed[k] - before);
                CHECK(item.recording->read);
                CHECK_EQUAL(faults.count(), 0);
            }
        });

        tally::run("trace refresh", [&] {
            for (size_t k = 0; k < 2; k++) {
                const Case& item = cases[k];
                trace::Faults faults(std::string("trace refresh, ") + item.name);
                trace::RefreshTiming timing;
                timing.model_edges = &bench_.refresh_edges();
                timing.armed_lo = item.recording->armed_lo;
                timing.armed_hi = item.recording->armed_hi;
                int before = needed[k];
                int found = trace::check_refresh(item.recording->entries, window(*item.recording), timing,
                                                 item.recording->lost, needed[k], faults);
                std::printf("trace refresh, %s: %d recorded, at least %d lost\n", item.name, found, needed[k] - before);
                CHECK(item.recording->read);
                CHECK_EQUAL(faults.count(), 0);
            }
        });

        tally::run("trace levels", [&] {
            for (size_t k = 0; k < 2; k++) {
                const Case& item = cases[k];
                trace::Faults faults(std::string("trace levels, ") + item.name);
                int before = needed[k];
                int samples = trace::check_levels(item.recording->entries, item.recording->interval, window(*item.recording),
                                                  item.moving, item.idle, item.recording->lost, needed[k], faults);
                std::printf("trace levels, %s: %d samples, moving channels 0x%02X, at least %d lost\n", item.name, samples,
                            item.moving, needed[k] - before);
                CHECK(item.recording->read);
                CHECK_EQUAL(faults.count(), 0);
            }
        });

        // every event missing from a recording must be counted
        tally::run("trace lost events", [&] {
            for (size_t k = 0; k < 2; k++) {
                std::printf("trace lost events, %s: LOST_EVENTS %u, at least %d missing\n", cases[k].name,
                            cases[k].recording->lost, needed[k]);
                CHECK(uint64_t(needed[k]) <= cases[k].recording->lost);
            }
        });
    }

    void clear_outputs()
    {
        size_t pixels = size_t(options_.width) * options_.height;
        for (int pair = 0; pair < options_.pairs; pair++)
            for (int slot : {48 + pair, 64 + pair})
                for (size_t i = 0; i < pixels; i++)
                    bench_.sdram().poke(frame_address(slot) + 4 * uint32_t(i), 0xDEADBEEFu);
    }

    void start_pairs()
    {
        for (int channel = 0; channel < 6; channel++)
            host_.write(address::channel(channel, address::dma_next), list_address(channel));
        for (int channel : {4, 5, 0, 1, 2, 3})
            host_.write(address::channel(channel, address::dma_control), 1);
    }

    bool wait_until(const std::function<bool()>& done, double timeout_us)
    {
        return bench_.run_until([&] { return done() || bench_.failed(); }, timeout_us) && !bench_.failed();
    }

    uint32_t outputs_done()
    {
        return host_.read(address::channel(4, address::dma_desc_count));
    }

    // last output descriptors done
    bool wait_outputs()
    {
        double budget = 400 + 0.2 * options_.pairs * options_.width * (options_.height + 11);
        return wait_until(
            [&] {
                uint32_t fwd = bench_.sdram().peek(lists_[4].back().address + 0x14);
                uint32_t bwd = bench_.sdram().peek(lists_[5].back().address + 0x14);
                return (fwd & 3u) == 1 && (bwd & 3u) == 1;
            },
            budget);
    }

    bool wait_reset_clear(uint32_t bits)
    {
        return wait_until([&] { return (host_.read(address::reset_status) & bits) == 0; }, 500);
    }

    int refined_errors(const flowref::Settings& settings, const Clip& clip)
    {
        size_t pixels = size_t(options_.width) * options_.height;
        int wrong = 0;
        for (int pair = 0; pair < options_.pairs; pair++) {
            flowref::RefineResult expected = flowref::refine(settings, clip.fwd[size_t(pair)], clip.bwd[size_t(pair)],
                                                             clip.guides[size_t(pair)], clip.guides[size_t(pair) + 1]);
            for (int direction = 0; direction < 2; direction++) {
                const flowref::Frame& model = direction == 0 ? expected.fwd : expected.bwd;
                uint32_t base = frame_address((direction == 0 ? 48 : 64) + pair);
                for (size_t i = 0; i < pixels; i++) {
                    uint32_t actual = bench_.sdram().peek(base + 4 * uint32_t(i));
                    if (actual != model[i] && wrong < 4)
                        std::printf("pair %d %s (%zu, %zu): 0x%08x, model 0x%08x\n", pair, direction == 0 ? "fwd" : "bwd",
                                    i % size_t(options_.width), i / size_t(options_.width), actual, model[i]);
                    wrong += actual != model[i];
                }
            }
        }
        return wrong;
    }

    // lists 0 to 5 done and handed back
    int unfinished_descriptors()
    {
        int unfinished = 0;
        for (int channel = 0; channel < 6; channel++) {
            for (const Descriptor& descriptor : lists_[channel]) {
                uint32_t actual = bench_.sdram().peek(descriptor.address + 0x10);
                uint32_t status = bench_.sdram().peek(descriptor.address + 0x14);
                uint32_t control_word = bench_.sdram().peek(descriptor.address + 0x1C);
                bool ok = (status & 0xF3u) == 1 && actual == descriptor.length && !(control_word & control::owned);
                if (!ok && unfinished < 8)
                    std::printf("descriptor 0x%08x (channel %d): actual %u of %u, status 0x%08x, control 0x%08x\n",
                                descriptor.address, channel, actual, descriptor.length, status, control_word);
                unfinished += !ok;
            }
        }
        return unfinished;
    }

    void program_registers(const flowref::Settings& settings)
    {
        host_.write(address::core + address::width, uint32_t(settings.width));
        host_.write(address::core + address::height, uint32_t(settings.height));
        host_.write(address::core + address::threshold, settings.threshold);
        host_.write(address::core + address::fail_factor, settings.fail_factor);
        host_.write(address::core + address::core_control, 1);
    }

    // sys reset, core reset, fresh lists
    void rearm(const flowref::Settings& settings)
    {
        host_.write(address::reset_pulse, 2);
        CHECK(wait_reset_clear(2));
        host_.write(address::reset_pulse, 4);
        CHECK(wait_reset_clear(4));
        pushed_ = 0;
        program_registers(settings);
        build_lists();
        clear_outputs();
    }

    void control()
    {
        flowref::Settings settings = options_.settings.empty() ? flowref::default_settings()
                                                               : flowref::load_settings(options_.settings);
        settings.width = options_.width;
        settings.height = options_.height;
        std::mt19937 random(options_.seed);
        Clip clip = make_clip(options_, random);

        // setup as in the full sequence
        tally::run("reset and identification", [&] {
            bench_.run_for(5);
            identify();
        });

        tally::run("sdram initialization", [&] {
            CHECK(bench_.run_until([&] { return bench_.sdram().initialized(); }, 200));
        });

        tally::run("clip load", [&] {
            for (int frame = 0; frame <= options_.pairs; frame++)
                load(frame_address(frame), clip.guides[size_t(frame)]);
            for (int pair = 0; pair < options_.pairs; pair++) {
                load(frame_address(16 + pair), clip.fwd[size_t(pair)]);
                load(frame_address(32 + pair), clip.bwd[size_t(pair)]);
            }
            build_lists();
            clear_outputs();
        });

        tally::run("core setup", [&] { program_core(settings); });

        // stop in mid-frame, step, run on
        tally::run("run stop", [&] {
            start_pairs();
            CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
            host_.write(address::core_run, 0);
            uint32_t state = 1;
            CHECK(wait_until([&] { return ((state = host_.read(address::core_state)) & 1) == 0; }, 100));
            CHECK_EQUAL(state, 0u);

            uint32_t data = 0x1234;
            CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 1);
            CHECK_EQUAL(data, 0u);
            CHECK_EQUAL(host_.read_register(address::core + address::core_status, data), 1);

            uint32_t frozen = 0, later = 0;
            CHECK(bench_.cycle_counter(frozen));
            bench_.run_for(30);
            bench_.cycle_counter(later);
            CHECK_EQUAL(later, frozen);
        });

        tally::run("step", [&] {
            CHECK_EQUAL(host_.write_register(address::core_step, 0), 1);
            CHECK_EQUAL(host_.write_register(address::core_step, 1u << 24), 1);
            uint32_t before = 0, now = 0;
            CHECK(bench_.cycle_counter(before));
            const uint32_t steps = 1000;
            CHECK_EQUAL(host_.write_register(address::core_step, steps), 0);
            uint32_t state = 0;
            CHECK(wait_until([&] { return bench_.cycle_counter(now) && now != before; }, 20));
            state = host_.read(address::core_state);
            CHECK_EQUAL(state & 1u, 0u);
            uint32_t data = 0;
            if (state & 2)
                CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 1);
            CHECK(wait_until([&] { return (host_.read(address::core_state) & 2) == 0; }, 100));
            bench_.run_for(2);
            uint32_t after = 0;
            bench_.cycle_counter(after);
            CHECK_EQUAL(after - before, steps);

            host_.write(address::core_run, 1);
            CHECK(wait_until([&] { return (host_.read(address::core_state) & 1) == 1; }, 100));
            CHECK_EQUAL(host_.read(address::core_state), 1u);
            CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 0);
            CHECK_EQUAL(data, 0x464C5752u);
            CHECK(host_.read(address::core + address::cycle_counter) >= after);
            CHECK_EQUAL(host_.write_register(address::core_step, 10), 1);
        });

        tally::run("run stop pairs", [&] {
            CHECK(wait_outputs());
            bench_.run_for(20);
            CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
            CHECK_EQUAL(unfinished_descriptors(), 0);
            CHECK_EQUAL(refined_errors(settings, clip), 0);
        });

        // core reset in mid-traffic
        tally::run("core reset", [&] {
            rearm(settings);
            start_pairs();
            CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
            host_.write(address::reset_hold, 4);
            CHECK_EQUAL(host_.read(address::core_state) & 4u, 4u);
            uint32_t data = 0x1234;
            CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 1);
            CHECK_EQUAL(data, 0u);
            bench_.run_for(1000);
            CHECK_EQUAL(host_.read(address::reset_status) & 4u, 4u);

            // each request and a burst of core reads go out as one batch, so the reads meet the reset edge
            auto reads_across = [&](const std::vector<uint8_t>& request, const char* what, bool refusal_expected) {
                const int reads = 40;
                std::vector<uint8_t> batch = request;
                for (int i = 0; i < reads; i++)
                    batch.insert(batch.end(), {0x02, 0x00, 0x00, 0x10, 0x00});
                bench_.usb().send(batch);
                auto& replies = bench_.usb().received();
                size_t length = 2 + 6 * size_t(reads);
                CHECK(wait_until([&] { return replies.size() >= length; }, 1000));
                CHECK_EQUAL(replies.size(), length);
                if (replies.size() != length)
                    return;
                CHECK_EQUAL(replies[0], 0x81);
                CHECK_EQUAL(replies[1], 0);
                int refused = 0, served = 0, disordered = 0, wrong = 0;
                for (int i = 0; i < reads; i++) {
                    size_t at = 2 + 6 * size_t(i);
                    uint32_t value = uint32_t(replies[at + 2]) | uint32_t(replies[at + 3]) << 8 |
                                     uint32_t(replies[at + 4]) << 16 | uint32_t(replies[at + 5]) << 24;
                    wrong += replies[at] != 0x82 || replies[at + 1] > 1;
                    if (replies[at + 1] == 1) {
                        disordered += served > 0;
                        wrong += value != 0;
                        refused++;
                    } else {
                        wrong += value != 0x464C5752u;
                        served++;
                    }
                }
                replies.clear();
                std::printf("%s: %d core reads refused, then %d served\n", what, refused, served);
                CHECK_EQUAL(wrong, 0);
                CHECK_EQUAL(disordered, 0);
                CHECK(served > 0);
                if (refusal_expected)
                    CHECK(refused > 0);
            };
            reads_across({0x01, 0x14, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00}, "core reset hold released", false);
            reads_across({0x01, 0x10, 0x00, 0x00, 0x00, 0x04, 0x00, 0x00, 0x00}, "core reset pulse", true);

            int status = -1;
            CHECK(wait_until(
                [&] {
                    if (host_.read(address::reset_status) & 4)
                        return false;
                    status = host_.read_register(address::core + address::core_id, data);
                    return true;
                },
                500));
            CHECK_EQUAL(status, 0);
            CHECK_EQUAL(data, 0x464C5752u);
            CHECK_EQUAL(host_.read(address::core + address::width), 640u);

            int released = 0;
            for (int channel = 0; channel < 6; channel++)
                released += !(bench_.sdram().peek(lists_[channel].front().address + 0x1C) & control::owned);
            CHECK_EQUAL(released, 0);

            program_registers(settings);
            CHECK(wait_outputs());
            bench_.run_for(20);
            CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
            CHECK_EQUAL(unfinished_descriptors(), 0);
            CHECK_EQUAL(refined_errors(settings, clip), 0);
        });

        // warm restart of the sdram controller in mid-traffic
        tally::run("mem reset", [&] {
            rearm(settings);
            uint64_t refreshes = bench_.sdram().counts().refreshes;
            start_pairs();
            CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
            host_.write(address::reset_hold, 1);
            CHECK_EQUAL(host_.read(address::sdram_status) & 2u, 2u);
            uint64_t held_from = bench_.sdram().counts().refreshes;
            bench_.run_for(50);
            CHECK(bench_.sdram().counts().refreshes >= held_from + 5);
            host_.write(address::reset_hold, 0);
            CHECK(wait_reset_clear(1));
            CHECK(wait_until([&] { return host_.read(address::sdram_status) == 1; }, 100));

            // runs to the end unless a cut burst halts a channel
            wait_until(
                [&] {
                    for (int channel = 0; channel < 6; channel++)
                        if (host_.read(address::channel(channel, address::dma_status)) & 2)
                            return true;
                    return false;
                },
                400 + 0.2 * options_.pairs * options_.width * (options_.height + 11));
            bench_.run_for(50);
            CHECK(!bench_.failed());
            CHECK(bench_.sdram().counts().most_refreshes_owed <= 8);
            CHECK(bench_.sdram().counts().refreshes > refreshes);

            int cut = 0, wrong = 0;
            for (int channel = 0; channel < 6; channel++) {
                uint32_t channel_status = host_.read(address::channel(channel, address::dma_status));
                bool halted = channel_status & 2;
                int channel_cut = 0;
                for (const Descriptor& descriptor : lists_[channel]) {
                    uint32_t status = bench_.sdram().peek(descriptor.address + 0x14);
                    bool done = (status & 0xF3u) == 1;
                    bool memory_error = (status & 0xF3u) == 0x42;
                    bool untouched = status == 0;
                    if (!done && !memory_error && !untouched && wrong < 8)
                        std::printf("descriptor 0x%08x (channel %d): status 0x%08x\n", descriptor.address, channel,
                                    status);
                    wrong += !done && !memory_error && !untouched;
                    channel_cut += memory_error;
                }
                if (halted)
                    std::printf("mem reset: channel %d halted, DMA_STATUS 0x%08x\n", channel, channel_status);
                if (halted != (channel_cut > 0) || (halted && ((channel_status >> 8) & 0xF) != 4))
                    std::printf("channel %d: DMA_STATUS 0x%08x with %d descriptors ended by code 4\n", channel,
                                channel_status, channel_cut);
                CHECK_EQUAL(halted, channel_cut > 0);
                if (halted)
                    CHECK_EQUAL((channel_status >> 8) & 0xFu, 4u);
                cut += channel_cut;
            }
            CHECK_EQUAL(wrong, 0);
            int changed = 0;
            size_t pixels = size_t(options_.width) * options_.height;
            for (int frame = 0; frame <= options_.pairs; frame++)
                for (size_t i = 0; i < pixels; i++)
                    changed += bench_.sdram().peek(frame_address(frame) + 4 * uint32_t(i)) != clip.guides[size_t(frame)][i];
            for (int pair = 0; pair < options_.pairs; pair++)
                for (size_t i = 0; i < pixels; i++) {
                    changed += bench_.sdram().peek(frame_address(16 + pair) + 4 * uint32_t(i)) != clip.fwd[size_t(pair)][i];
                    changed += bench_.sdram().peek(frame_address(32 + pair) + 4 * uint32_t(i)) != clip.bwd[size_t(pair)][i];
                }
            CHECK_EQUAL(changed, 0);

            uint32_t tokens = host_.read(address::sdram_error_tokens);
            std::printf("mem reset: %d descriptors ended by code 4, %u error tokens\n", cut, tokens);
            CHECK_EQUAL(tokens > 0, cut > 0);
        });

        // the pair runs under a recording with every trace setting at its reset value
        Recording default_trace;
        tally::run("mem reset clean pairs", [&] {
            rearm(settings);
            arm_default_trace(default_trace);
            start_pairs();
            CHECK(wait_outputs());
            bench_.run_for(20);
            CHECK_EQUAL(unfinished_descriptors(), 0);
            CHECK_EQUAL(refined_errors(settings, clip), 0);
        });
        tally::run("trace default recording", [&] { check_default_trace(default_trace); });

        // channel 5 stopped behind the core
        tally::run("output stop clean pairs", [&] {
            rearm(settings);
            start_pairs();
            CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
            host_.write(address::channel(5, address::dma_control), 0);
            bench_.run_for(100);
            CHECK_EQUAL(host_.read(address::channel(5, address::dma_status)) & 1u, 0u);

            rearm(settings);
            start_pairs();
            CHECK(wait_outputs());
            bench_.run_for(20);
            CHECK_EQUAL(unfinished_descriptors(), 0);
            CHECK_EQUAL(refined_errors(settings, clip), 0);
        });

        // pix and usb resets alone
        tally::run("pix reset", [&] {
            rearm(settings);
            start_pairs();
            CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
            bench_.display().unlock();
            host_.write(address::reset_pulse, 8);
            CHECK(wait_reset_clear(8));
        });

        tally::run("usb reset", [&] {
            CHECK(wait_until([&] { return outputs_done() >= 2; }, 2000));

            // raw packet, because its reply can be cut by the reset it requests
            std::vector<uint8_t> packet{0x01, 0x10, 0x00, 0x00, 0x00, 0x10, 0x00, 0x00, 0x00};
            bench_.usb().send(packet);
            bench_.run_for(3);
            CHECK_EQUAL(bench_.usb().pending(), size_t(0));
            bench_.usb().received().clear();

            uint32_t id = 0;
            CHECK_EQUAL(host_.read_register(address::sys_id, id), 0);
            CHECK_EQUAL(id, 0x464C5250u);
            CHECK_EQUAL(host_.read(address::reset_status) & 0x10u, 0u);
            CHECK_EQUAL(host_.write_register(address::sys_scratch, 0x5A3CC3A5u), 0);
            CHECK_EQUAL(host_.read(address::sys_scratch), 0x5A3CC3A5u);
        });

        tally::run("pix and usb reset pairs", [&] {
            CHECK(wait_outputs());
            bench_.run_for(20);
            CHECK_EQUAL(unfinished_descriptors(), 0);
            CHECK_EQUAL(refined_errors(settings, clip), 0);
        });

        // the error checks run under a recording from a host trigger at ARM, with the core and display idle
        Recording errors_trace;
        tally::run("trace dma errors", [&] {
            configure_trace(0, 0, 0, 0, errors_trace);
            arm_trace(3, errors_trace);
        });

        // channel 7 errors and their clearing
        tally::run("push error", [&] {
            struct Case { uint32_t read_address, length, code; };
            const Case cases[] = {{frame_address(80), 0, 2}, {frame_address(80) + 4, 64, 1}};
            for (const Case& bad : cases) {
                push(address::push_read, bad.read_address, bad.length, control::owned);
                CHECK(wait_until([&] { return (host_.read(address::channel(7, address::push_status)) >> 16 & 1) == 0; },
                                 200));
                CHECK_EQUAL(host_.read(address::channel(7, address::push_status)) & 0xF3u, (bad.code << 4) | 2u);
                CHECK_EQUAL(host_.read(address::channel(7, address::dma_status)) & 2u, 0u);
            }
            pushed_ = host_.read(address::channel(7, address::dma_desc_count));
        });

        tally::run("list error", [&] {
            struct Case { uint32_t read_address, length, code; };
            const Case cases[] = {{frame_address(80), 0, 2}, {frame_address(80) + 4, 64, 1}};
            uint32_t where = list_address(7);
            for (const Case& bad : cases) {
                flowref::Frame image = {bad.read_address, 0, bad.length, where + 32, 0, 0, 0x700,
                                        control::owned | control::end_of_chain};
                load(where, image);
                host_.write(address::channel(7, address::dma_next), where);
                host_.write(address::channel(7, address::dma_control), 1);
                uint32_t channel_status = 0;
                CHECK(wait_until(
                    [&] { return ((channel_status = host_.read(address::channel(7, address::dma_status))) & 2) != 0; },
                    200));
                CHECK_EQUAL((channel_status >> 8) & 0xFu, bad.code);
                CHECK_EQUAL(host_.read(address::channel(7, address::dma_next)), where);
                uint32_t expected = (bad.code << 4) | 2u;
                CHECK_EQUAL(host_.read(address::channel(7, address::dma_last_status)) & 0xF3u, expected);
                bench_.run_for(5);
                CHECK_EQUAL(bench_.sdram().peek(where + 0x14) & 0xF3u, expected);

                // run is cleared first, because leaving the halt with run set fetches the bad descriptor again
                host_.write(address::channel(7, address::dma_control), 0);
                host_.write(address::channel(7, address::dma_control), 2);
                CHECK_EQUAL(host_.read(address::channel(7, address::dma_status)) & 2u, 0u);
                pushed_ = host_.read(address::channel(7, address::dma_desc_count));
                where += 64;
            }

            flowref::Frame pattern(64), back;
            for (size_t i = 0; i < pattern.size(); i++)
                pattern[i] = 0x01000193u * uint32_t(i + 1);
            load(frame_address(80), pattern);
            CHECK(fetch(frame_address(80), pattern.size(), back));
            CHECK(back == pattern);
        });

        // pushed descriptors raise no event, and each failing list descriptor is fetched, fails and is written back
        tally::run("trace dma errors", [&] {
            host_.write(address::trace_control, 4);
            read_trace(errors_trace);
            report_recording("errors", errors_trace);
            const Recording& recording = errors_trace;
            CHECK_EQUAL(recording.status, 0x02u);
            CHECK_EQUAL(recording.trigger, 0u);
            CHECK_EQUAL(recording.lost, 0u);
            trace::Faults faults("trace dma errors");
            trace::check_codes(recording.entries, faults);
            int needed = 0;
            std::vector<int> stalls = trace::check_stalls(recording.entries, trace::window_of(recording.entries, true),
                                                          recording.minimum, recording.lost, needed, faults);
            std::printf("trace dma errors: stall starts per crossing");
            for (int count : stalls)
                std::printf(" %d", count);
            std::printf("\n");
            CHECK_EQUAL(needed, 0);
            CHECK(!recording.entries.empty());
            if (!recording.entries.empty()) {
                const TraceEntry& first = recording.entries.front();
                CHECK(first.source == trace::marker_source && first.code == trace::host_trigger && first.timestamp == 0);
            }

            const uint32_t codes[] = {2, 1};
            std::vector<std::vector<const TraceEntry*>> descriptors(2);
            int descriptor = -1;
            for (size_t i = 0; i < recording.entries.size(); i++) {
                const TraceEntry& entry = recording.entries[i];
                if (entry.source >= 8)
                    continue;
                uint32_t where = list_address(7) + 64 * uint32_t(descriptor + 1);
                if (entry.source == 7 && entry.code == trace::fetch && descriptor < 1 && entry.payload == where >> 3)
                    descriptor++;
                if (entry.source != 7 || descriptor < 0)
                    faults.add("event outside the failing list descriptors at " + trace::describe(recording.entries, i));
                else
                    descriptors[size_t(descriptor)].push_back(&entry);
            }
            for (size_t k = 0; k < 2; k++) {
                uint32_t address = (list_address(7) + 64 * uint32_t(k)) >> 3;
                int fetches = 0, errors = 0, write_backs = 0;
                for (const TraceEntry* entry : descriptors[k]) {
                    bool ok = true;
                    if (entry->code == trace::fetch || entry->code == trace::dispatch || entry->code == trace::write_back)
                        ok = entry->payload == address;
                    else if (entry->code == trace::dma_error)
                        ok = entry->payload == codes[k];
                    fetches += entry->code == trace::fetch;
                    errors += entry->code == trace::dma_error;
                    write_backs += entry->code == trace::write_back;
                    if (!ok)
                        faults.add("failing descriptor " + std::to_string(k) + ": code " + std::to_string(entry->code) +
                                   " with payload " + hex(entry->payload));
                }
                std::printf("trace dma errors: failing descriptor %zu raised codes", k);
                for (const TraceEntry* entry : descriptors[k])
                    std::printf(" %u", entry->code);
                std::printf("\n");
                if (fetches != 1 || errors != 1 || write_backs != 1)
                    faults.add("failing descriptor " + std::to_string(k) + ": " + std::to_string(fetches) + " fetches, " +
                               std::to_string(errors) + " errors and " + std::to_string(write_backs) + " write-backs");
            }
            CHECK_EQUAL(faults.count(), 0);
        });

        display_and_sys_reset(settings, clip);
    }

    // the first source lines come from rows of the pair 0 forward field, the rest from one filler buffer
    void load_display_list()
    {
        const uint32_t line_bytes = 2560;
        int shown = (options_.display_lines + 1) / 2;
        uint32_t where = display_list_address();
        flowref::Frame image;
        auto add = [&](uint32_t read_address, uint32_t length, uint32_t control_word) {
            uint32_t words[8] = {read_address, 0, length, where + 32, 0, 0, 0x600, control_word};
            image.insert(image.end(), words, words + 8);
            where += 32;
        };
        display_lines_.clear();
        for (int line = 0; line < shown; line++) {
            uint32_t read_address = frame_address(16) + uint32_t(line * options_.width * 4);
            uint32_t control_word = control::owned;
            if (line == 0)
                control_word |= control::start_of_frame;
            if (line == 399)
                control_word |= control::end_of_frame;
            add(read_address, line_bytes, control_word);
            display_lines_.push_back(read_address);
        }
        if (shown < 400)
            add(frame_address(96), line_bytes * uint32_t(400 - shown), control::owned | control::end_of_frame);
        load(display_list_address(), image);
        display_image_ = image;
    }

    // captured lines against the color coding of the words channel 6 read
    int display_errors(int lines, uint32_t scale)
    {
        const std::vector<uint32_t>& pixels = bench_.display().pixels();
        const int columns = DisplayMonitor::active_columns;
        if (pixels.size() != size_t(lines) * columns)
            return -1;
        int wrong = 0;
        for (int line = 0; line < lines; line++) {
            for (int x = 0; x < columns; x++) {
                uint32_t word = bench_.sdram().peek(display_lines_[size_t(line / 2)] + 4 * uint32_t(x / 2));
                uint32_t expected = flowref::flow_color(word, scale);
                uint32_t actual = pixels[size_t(line) * columns + size_t(x)];
                if (actual != expected && wrong < 4)
                    std::printf("display line %d column %d: 0x%06x, expected 0x%06x from flow word 0x%08x\n", line, x,
                                actual, expected, word);
                wrong += actual != expected;
            }
        }
        return wrong;
    }

    void report_video()
    {
        for (const std::string& message : bench_.display().messages())
            std::printf("%s\n", message.c_str());
    }

    void display_and_sys_reset(const flowref::Settings& settings, const Clip& clip)
    {
        const double line_us = DisplayMonitor::columns / 71.0;
        const uint32_t scale = 0xC0;

        // channel 6 on the display list from RUN, the raster moved on, then ENABLE and a band from line 0
        auto show_band = [&](int lines) {
            load_display_list();
            host_.write(address::color_scale, scale);
            CHECK_EQUAL(host_.read(address::color_scale), scale);
            host_.write(address::channel(6, address::dma_next), display_list_address());
            host_.write(address::channel(6, address::dma_control), 1);

            const int start_line = 770;
            bench_.pix_speedup(64);
            bool reached = bench_.run_until(
                [&] { return bench_.display().locked() && bench_.display().line() == start_line; }, 1000);
            bench_.pix_speedup(1);
            CHECK(reached);
            if (!reached)
                return;

            host_.write(address::display_control, 1);
            int line = bench_.display().line();
            CHECK(line >= start_line && line < 790);
            bench_.display().capture(0, lines);
            CHECK(wait_until([&] { return bench_.display().captured(); },
                             (DisplayMonitor::lines - start_line + lines + 4) * line_us));
            CHECK_EQUAL(display_errors(lines, scale), 0);
            CHECK_EQUAL(bench_.display().errors(), 0u);
            report_video();
        };

        tally::run("display", [&] {
            rearm(settings);
            host_.write(address::trace_control, 1);
            show_band(options_.display_lines);
            uint64_t checksum = 0xCBF29CE484222325ull;
            for (uint32_t pixel : bench_.display().pixels())
                checksum = (checksum ^ pixel) * 0x100000001B3ull;
            char text[32];
            std::snprintf(text, sizeof text, "0x%016" PRIx64, checksum);
            results_.add("display_checksum", text);

            // a band of the whole frame ends as the next blanking starts, and its pulse comes before the read
            uint32_t requests = options_.display_lines == DisplayMonitor::active_lines ? 2 : 1;
            CHECK_EQUAL(host_.read(address::frame_requests), requests);
            CHECK_EQUAL(host_.read(address::underrun_count), 0u);
            CHECK_EQUAL(host_.read(address::display_status), 2u);
            CHECK_EQUAL(host_.read(address::display_frame_tag), 0u);
            CHECK_EQUAL(host_.read(address::channel(6, address::dma_status)) & 2u, 0u);
            std::printf("display: %d lines compared from line 0, raster locked since line 803\n",
                        options_.display_lines);
        });

        // sys reset alone with the pair, the display and a trace recording running
        uint32_t frame_count = 0, cycles = 0;
        tally::run("sys reset", [&] {
            host_.write(address::sys_scratch, 0x3C5AA5C3u);
            start_pairs();
            CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
            CHECK_EQUAL(host_.read(address::display_control), 1u);
            CHECK(host_.read(address::entry_count) > 0);
            CHECK_EQUAL(host_.read(address::trace_status) & 1u, 1u);
            frame_count = host_.read(address::core + address::frame_count);
            cycles = host_.read(address::core + address::cycle_counter);
            uint64_t refreshes = bench_.sdram().counts().refreshes;
            uint32_t refresh_register = host_.read(address::sdram_refresh_count);

            // The accesses follow the reset request closely enough to wait in the interconnect until the reset
            // ends, so the first one meets the first cycle out of reset. A held write that a block took while
            // still in reset would be cleared and read back as the reset value.
            struct Held { bool write; uint32_t address, value; };
            const uint32_t push_length = 0x40;
            const Held held[] = {{true, address::color_scale, 0x0123},
                                 {true, address::channel(7, address::push_length), push_length},
                                 {false, address::display_control, 0},
                                 {false, address::entry_count, 0},
                                 {false, address::channel(6, address::dma_control), 0},
                                 {false, address::sdram_read_bursts, 0},
                                 {false, address::color_scale, 0x0123},
                                 {false, address::channel(7, address::push_length), push_length}};
            std::vector<uint8_t> batch{0x01, 0x10, 0x00, 0x00, 0x00, 0x02, 0x00, 0x00, 0x00};
            size_t length = 2;
            for (const Held& access : held) {
                batch.push_back(access.write ? 0x01 : 0x02);
                for (int i = 0; i < 4; i++)
                    batch.push_back(uint8_t(access.address >> (8 * i)));
                if (access.write)
                    for (int i = 0; i < 4; i++)
                        batch.push_back(uint8_t(access.value >> (8 * i)));
                length += access.write ? 2 : 6;
            }
            size_t total = batch.size();
            bench_.usb().set_stall_share(0);
            bench_.usb().send(batch);
            CHECK(wait_until([&] { return bench_.usb().pending() <= total - 9; }, 50));
            double request_us = bench_.now_us();
            CHECK(wait_until([&] { return bench_.usb().pending() <= total - 18; }, 50));
            double held_us = bench_.now_us();
            auto& replies = bench_.usb().received();
            CHECK(wait_until([&] { return replies.size() >= length; }, 100));
            bench_.usb().set_stall_share(options_.stall);
            std::printf("sys reset: first held access taken %.3f us after the reset request\n", held_us - request_us);
            CHECK(held_us - request_us < 0.8);
            CHECK_EQUAL(replies.size(), length);
            if (replies.size() == length) {
                CHECK_EQUAL(replies[0], 0x81);
                CHECK_EQUAL(replies[1], 0);
                size_t at = 2;
                for (const Held& access : held) {
                    uint32_t value = access.value;
                    if (!access.write)
                        value = uint32_t(replies[at + 2]) | uint32_t(replies[at + 3]) << 8 |
                                uint32_t(replies[at + 4]) << 16 | uint32_t(replies[at + 5]) << 24;
                    if (replies[at] != (access.write ? 0x81 : 0x82) || replies[at + 1] != 0 || value != access.value)
                        std::printf("held %s 0x%08x: reply 0x%02x, status %u, 0x%08x\n", access.write ? "write" : "read",
                                    access.address, replies[at], replies[at + 1], value);
                    CHECK_EQUAL(replies[at], access.write ? 0x81 : 0x82);
                    CHECK_EQUAL(replies[at + 1], 0);
                    CHECK_EQUAL(value, access.value);
                    at += access.write ? 2 : 6;
                }
            }
            replies.clear();
            CHECK(wait_reset_clear(2));
            pushed_ = 0;

            // dma at reset values, lists untouched and still owned
            int wrong = 0;
            for (int channel = 0; channel < 8; channel++) {
                std::vector<uint32_t> offsets{address::dma_control, address::dma_status, address::dma_next,
                                              address::dma_frame_head, address::dma_desc_count, address::dma_byte_count,
                                              address::dma_last_status, address::dma_frame_tag};
                if (channel == 7)
                    offsets.insert(offsets.end(), {address::push_read, address::push_write, address::push_length,
                                                   address::push_status, address::push_actual});
                for (uint32_t offset : offsets) {
                    uint32_t value = host_.read(address::channel(channel, offset));
                    uint32_t expected = channel == 7 && offset == address::push_length ? push_length : 0;
                    if (value != expected && wrong < 8)
                        std::printf("channel %d register 0x%02x: 0x%08x after the sys reset\n", channel, offset, value);
                    wrong += value != expected;
                }
            }
            CHECK_EQUAL(wrong, 0);
            int changed = 0, released = 0;
            for (int channel = 0; channel < 6; channel++) {
                for (const Descriptor& descriptor : lists_[channel]) {
                    uint32_t expected[8] = {descriptor.read_address, descriptor.write_address, descriptor.length,
                                            descriptor.next, 0, 0, descriptor.frame_tag, descriptor.control};
                    for (uint32_t word : {0u, 1u, 2u, 3u, 6u})
                        changed += bench_.sdram().peek(descriptor.address + 4 * word) != expected[word];
                    released += bench_.sdram().peek(descriptor.address + 0x1C) != descriptor.control;
                }
            }
            CHECK_EQUAL(changed, 0);
            CHECK_EQUAL(released, 0);

            // sdram contents kept and refresh going on
            size_t pixels = size_t(options_.width) * options_.height;
            int clip_changed = 0;
            for (int frame = 0; frame <= options_.pairs; frame++)
                for (size_t i = 0; i < pixels; i++)
                    clip_changed += bench_.sdram().peek(frame_address(frame) + 4 * uint32_t(i)) != clip.guides[size_t(frame)][i];
            for (int pair = 0; pair < options_.pairs; pair++)
                for (size_t i = 0; i < pixels; i++) {
                    clip_changed += bench_.sdram().peek(frame_address(16 + pair) + 4 * uint32_t(i)) != clip.fwd[size_t(pair)][i];
                    clip_changed += bench_.sdram().peek(frame_address(32 + pair) + 4 * uint32_t(i)) != clip.bwd[size_t(pair)][i];
                }
            for (size_t i = 0; i < display_image_.size(); i++)
                if (i % 8 < 4)
                    clip_changed += bench_.sdram().peek(display_list_address() + 4 * uint32_t(i)) != display_image_[i];
            CHECK_EQUAL(clip_changed, 0);
            CHECK_EQUAL(host_.read(address::sdram_status), 1u);
            CHECK_EQUAL(host_.read(address::sdram_write_bursts), 0u);
            CHECK_EQUAL(host_.read(address::sdram_error_tokens), 0u);

            // black lines with the raster unchanged
            CHECK_EQUAL(host_.read(address::display_control), 0u);
            CHECK_EQUAL(host_.read(address::underrun_color), 0x404040u);
            CHECK_EQUAL(host_.read(address::frame_requests), 0u);
            CHECK_EQUAL(host_.read(address::underrun_count), 0u);
            CHECK_EQUAL(host_.read(address::display_frame_tag), 0u);
            int next_line = (bench_.display().line() + 1) % DisplayMonitor::lines;
            CHECK(wait_until([&] { return bench_.display().line() == next_line; }, 2 * line_us));
            bench_.display().clear_counts();
            CHECK(wait_until([&] { return bench_.display().active_pixels() >= 4u * DisplayMonitor::active_columns; },
                             30 * line_us));
            CHECK_EQUAL(bench_.display().lit_pixels(), 0u);
            CHECK_EQUAL(host_.read(address::display_status), 0u);
            CHECK_EQUAL(bench_.display().errors(), 0u);
            report_video();

            // trace emptied, system registers and the core kept
            CHECK_EQUAL(host_.read(address::entry_count), 0u);
            CHECK_EQUAL(host_.read(address::trace_status), 0u);
            CHECK_EQUAL(host_.read(address::sys_scratch), 0x3C5AA5C3u);
            CHECK_EQUAL(host_.read(address::core_run), 1u);
            CHECK_EQUAL(host_.read(address::core_state), 1u);
            CHECK_EQUAL(host_.read(address::reset_status), 0u);
            CHECK_EQUAL(host_.read(address::core + address::core_control), 1u);
            CHECK_EQUAL(host_.read(address::core + address::width), uint32_t(settings.width));
            CHECK_EQUAL(host_.read(address::core + address::height), uint32_t(settings.height));
            CHECK_EQUAL(host_.read(address::core + address::threshold), uint32_t(settings.threshold));
            CHECK_EQUAL(host_.read(address::core + address::fail_factor), uint32_t(settings.fail_factor));
            CHECK_EQUAL(host_.read(address::core + address::core_status) & 1u, 1u);
            CHECK_EQUAL(host_.read(address::core + address::frame_count), frame_count);
            CHECK(host_.read(address::core + address::cycle_counter) > cycles);

            CHECK(bench_.sdram().counts().refreshes >= refreshes + 2);
            CHECK(host_.read(address::sdram_refresh_count) >= refresh_register + 2);
            CHECK(bench_.sdram().counts().most_refreshes_owed <= 8);
        });

        tally::run("sys reset recovery", [&] {
            host_.write(address::reset_pulse, 4);
            CHECK(wait_reset_clear(4));
            program_registers(settings);
            clear_outputs();
            start_pairs();
            CHECK(wait_outputs());
            bench_.run_for(20);
            CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
            CHECK_EQUAL(unfinished_descriptors(), 0);
            CHECK_EQUAL(refined_errors(settings, clip), 0);
        });

        // the blanking after ENABLE is set again latches the tag of the frame channel 4 completed
        tally::run("display after sys reset", [&] {
            show_band(8);
            CHECK_EQUAL(host_.read(address::channel(4, address::dma_frame_tag)), display_list_address());
            CHECK_EQUAL(host_.read(address::display_frame_tag), display_list_address());
            CHECK_EQUAL(host_.read(address::frame_requests), 1u);
            CHECK_EQUAL(host_.read(address::underrun_count), 0u);
            CHECK_EQUAL(host_.read(address::display_status), 2u);
        });
    }

    Options options_;
    Bench bench_;
    HostDriver& host_;
    Results results_;
    std::vector<Descriptor> lists_[6];
    std::vector<uint32_t> display_lines_;
    flowref::Frame display_image_;
    uint32_t pushed_ = 0;
    Recording clip_trace_, pairs_trace_;
    std::vector<Descriptor> list7_;
    std::vector<trace::ChannelList> clip_lists_, pairs_lists_;
};

int main(int argc, char** argv)
{
    Options options = parse(argc, argv);
    std::printf("system test: %s view, %dx%d, %d pairs, seed %u, stall %.2f, drift %.0f ppm\n", options.view.c_str(),
                options.width, options.height, options.pairs, options.seed, options.stall, options.drift);
    SystemTest test(options);
    return test.run();
}
