#include "bench.hpp"

#include <cstdio>
#include <cstdlib>
#include <fstream>

static void usage()
{
    std::printf("options: --width N --height N --pairs N --band-rows N --display-lines N --seed N --stall SHARE --drift PPM\n"
                "         --view asic|fpga --sequence NAME --results FILE --scene DIR --settings FILE\n"
                "         --backdoor --limit-ms N --list short|full-size|coverage|standin\n");
    std::exit(2);
}

Options parse_options(int argc, char** argv)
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
        else if (name == "--list") options.list = value();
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

Bench::Bench(const Options& options)
    : host(usb_, *this),
      options_(options),
      clocks_(options.seed, options.drift),
      sdram_(options.seed),
      usb_(options.seed * 7 + 1, options.stall)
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

    port_event_hook() = [this](const std::string& port, bool entered) {
        if (port == "line tokens" && !entered)
            display_.released();
        if (port_action_)
            port_action_(port, entered);
    };
}

bool Bench::run_until(const std::function<bool()>& done, double timeout_us)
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

void Bench::report_errors() const
{
    for (const auto& error : sdram_.errors())
        std::printf("%s\n", error.c_str());
    for (const auto& error : usb_.errors())
        std::printf("%s\n", error.c_str());
    for (const auto& error : host.errors())
        std::printf("%s\n", error.c_str());
}

void Bench::step()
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
        if (sys_watcher)
            sys_watcher();
    }

    if (pix_rise) {
        VideoPins video;
        video.de = top.video_de;
        video.hsync = top.video_hsync;
        video.vsync = top.video_vsync;
        video.rgb = uint32_t(top.video_r) << 16 | uint32_t(top.video_g) << 8 | top.video_b;
        display_.sample(video);
        if (pix_watcher)
            pix_watcher(video);
    }

    if (mem_rise && mem_meter_on_) {
        bool busy = false;
        mem_meter_.probed &= probe_busy(*top_->rootp, busy, 0);
        mem_meter_.cycles++;
        mem_meter_.busy += busy;
    }
    if (mem_rise) {
        sdram_.rising_edge(sdram_pins, now);
        top.sdram_dq_in = sdram_.dq_in();
        while (refresh_edges_.size() < sdram_.counts().refreshes) {
            refresh_edges_.push_back(clocks_.clock(sys_).rising_edges);
            refresh_times_us_.push_back(now * 1e-6);
        }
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

SdramPins Bench::sample_sdram() const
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

UsbPins Bench::sample_usb() const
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

void Results::write(const std::string& path) const
{
    if (path.empty())
        return;
    std::ofstream file(path);
    for (const auto& line : lines)
        file << line.first << " " << line.second << "\n";
}

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}
