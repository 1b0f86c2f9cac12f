#include "sequence.hpp"
#include "tally.hpp"

#include <algorithm>
#include <cstdio>

namespace {

constexpr double refresh_interval_us = 7.8125;

// each reset alone and the core clock stopped and stepped, in mid-traffic with the display running
class ResetSequence : public Sequence {
public:
    using Sequence::Sequence;

private:
    void body() override;

    void start_display();
    void next_pair();
    void mid_traffic();
    void pair_complete();
    void begin_watch();
    void end_watch(bool shown);
    void mark_releases() { releases_from_ = port_releases().size(); }
    const PortRelease* release_of(const std::string& port);
    void expect_release(const std::string& port, bool open, int presented, int delay);
    void recover_halts();
    void held_access(bool write, uint32_t where, uint32_t value, const char* port, int latency);

    size_t releases_from_ = 0;
    double watch_from_us_ = 0;
    uint64_t sync_errors_from_ = 0;
    uint32_t display_descriptors_from_ = 0;
    uint32_t outputs_from_ = 0;
    uint64_t checksum_ = 0xCBF29CE484222325ull;
};

// The display list from RUN, ENABLE set ten lines before line 0, the first lines compared, then left
// running. The writer needs about one display line for the first two source lines.
void ResetSequence::start_display()
{
    load_display_list();
    host_.write(address::color_scale, display_scale);
    host_.write(address::channel(6, address::dma_next), display_list_address());
    host_.write(address::channel(6, address::dma_control), 1);

    const int start_line = DisplayMonitor::lines - 10;
    bench_.pix_speedup(64);
    bool reached =
        bench_.run_until([&] { return bench_.display().locked() && bench_.display().line() == start_line; }, 1000);
    bench_.pix_speedup(1);
    CHECK(reached);
    if (!reached)
        return;

    host_.write(address::display_control, 1);
    const int lines = 4;
    bench_.display().capture(0, lines);
    CHECK(wait_until([&] { return bench_.display().captured(); },
                     (DisplayMonitor::lines - start_line + lines + 4) * line_us));
    CHECK_EQUAL(display_errors(lines, display_scale), 0);
    CHECK_EQUAL(host_.read(address::display_status) & 2u, 2u);
    report_video();
}

// channels 0 to 5 stopped, core reset, fresh lists and output buffers, channels started
void ResetSequence::next_pair()
{
    for (int channel = 0; channel < 6; channel++)
        host_.write(address::channel(channel, address::dma_control), 0);
    host_.write(address::reset_pulse, 4);
    CHECK(wait_reset_clear(4));
    program_registers();
    build_lists();
    clear_outputs();
    outputs_from_ = outputs_done();
    start_pairs();
}

// the first descriptor of channel 4 written back
void ResetSequence::mid_traffic()
{
    CHECK(wait_until([&] { return outputs_done() > outputs_from_; }, 2000));
}

void ResetSequence::pair_complete()
{
    CHECK(wait_outputs());
    bench_.run_for(20);
    CHECK_EQUAL(unfinished_descriptors(), 0);
    CHECK_EQUAL(refined_errors(), 0);
}

void ResetSequence::begin_watch()
{
    mark_releases();
    watch_from_us_ = bench_.now_us();
    sync_errors_from_ = bench_.display().errors();
    bench_.display().clear_counts();
    display_descriptors_from_ = host_.read(address::channel(6, address::dma_desc_count));
}

// display sync and underruns, channel 6, and the refreshes since begin_watch(), over at least two source lines
void ResetSequence::end_watch(bool shown)
{
    const double shortest_us = 100;
    if (bench_.now_us() < watch_from_us_ + shortest_us)
        bench_.run_for(watch_from_us_ + shortest_us - bench_.now_us());
    DisplayMonitor& display = bench_.display();
    report_video();
    CHECK_EQUAL(display.errors(), sync_errors_from_);
    CHECK_EQUAL(display.underrun_pixels(), 0u);
    CHECK_EQUAL(host_.read(address::underrun_count), 0u);
    CHECK_EQUAL(host_.read(address::display_status) & 1u, 0u);
    if (shown) {
        CHECK(display.lit_pixels() > 0);
        CHECK(host_.read(address::channel(6, address::dma_desc_count)) > display_descriptors_from_);
        CHECK_EQUAL(host_.read(address::channel(6, address::dma_status)) & 2u, 0u);
    }

    // at most eight refreshes owed, so no gap is longer than nine intervals
    double to_us = bench_.now_us();
    double previous = watch_from_us_, longest = 0;
    int count = 0;
    for (double time : bench_.refresh_times_us())
        if (time >= watch_from_us_ && time <= to_us) {
            longest = std::max(longest, time - previous);
            previous = time;
            count++;
        }
    longest = std::max(longest, to_us - previous);
    int due = int((to_us - watch_from_us_) / refresh_interval_us);
    std::printf("%s: %.1f us watched, %llu active pixels, %d refreshes of %d due, longest gap %.2f us\n",
                tally::counts().test.c_str(), to_us - watch_from_us_, (unsigned long long)display.active_pixels(),
                count, due, longest);
    CHECK(count >= due - 8);
    CHECK(longest <= 9 * refresh_interval_us);
}

const PortRelease* ResetSequence::release_of(const std::string& port)
{
    const std::vector<PortRelease>& releases = port_releases();
    for (size_t i = releases_from_; i < releases.size(); i++)
        if (releases[i].port == port)
            return &releases[i];
    return nullptr;
}

// The first release of the port since mark_releases(). presented is 1 or 0 when a waiting transfer is
// required or ruled out and -1 when either is fine, and a delay below zero is not checked.
void ResetSequence::expect_release(const std::string& port, bool open, int presented, int delay)
{
    const PortRelease* release = release_of(port);
    CHECK(release != nullptr);
    if (!release)
        return;
    std::printf("%s: %s at %.3f us, %s, %s, delay %d, %d taken in reset\n", tally::counts().test.c_str(),
                port.c_str(), release->time_us, release->open ? "open" : "closed",
                release->presented ? "transfer waiting" : "nothing waiting", release->delay, release->taken_in_reset);
    CHECK_EQUAL(release->taken_in_reset, 0);
    CHECK_EQUAL(release->open, open);
    if (presented >= 0)
        CHECK_EQUAL(release->presented, presented == 1);
    if (release->presented && delay >= 0)
        CHECK_EQUAL(release->delay, delay);

    char text[96];
    std::snprintf(text, sizeof text, "%s %d %d %d %d", port.c_str(), release->open, release->presented,
                  release->delay, release->taken_in_reset);
    for (const char* c = text; *c; c++)
        checksum_ = (checksum_ ^ uint8_t(*c)) * 0x100000001B3ull;
}

// halted channels cleared, and the display started again when channel 6 was among them
void ResetSequence::recover_halts()
{
    for (int channel = 0; channel < 7; channel++) {
        if (!(host_.read(address::channel(channel, address::dma_status)) & 2))
            continue;
        host_.write(address::channel(channel, address::dma_control), 0);
        host_.write(address::channel(channel, address::dma_control), 2);
        if (channel == 6)
            start_display();
    }
}

// a sys reset and one access sent in one batch, so the interconnect holds the access into the first cycle
void ResetSequence::held_access(bool write, uint32_t where, uint32_t value, const char* port, int latency)
{
    mark_releases();
    std::vector<uint8_t> batch{0x01, 0x10, 0x00, 0x00, 0x00, 0x02, 0x00, 0x00, 0x00};
    batch.push_back(write ? 0x01 : 0x02);
    for (int i = 0; i < 4; i++)
        batch.push_back(uint8_t(where >> (8 * i)));
    if (write)
        for (int i = 0; i < 4; i++)
            batch.push_back(uint8_t(value >> (8 * i)));
    size_t length = write ? 4 : 8;
    bench_.usb().set_stall_share(0);
    bench_.usb().send(batch);
    auto& replies = bench_.usb().received();
    CHECK(wait_until([&] { return replies.size() >= length; }, 100));
    bench_.usb().set_stall_share(options_.stall);
    CHECK_EQUAL(replies.size(), length);
    if (replies.size() == length) {
        uint32_t data = write ? value
                              : uint32_t(replies[4]) | uint32_t(replies[5]) << 8 | uint32_t(replies[6]) << 16 |
                                    uint32_t(replies[7]) << 24;
        CHECK_EQUAL(replies[0], 0x81);
        CHECK_EQUAL(replies[2], write ? 0x81 : 0x82);
        CHECK_EQUAL(replies[3], 0);
        CHECK_EQUAL(data, value);
    }
    replies.clear();
    CHECK(wait_reset_clear(2));
    expect_release(port, true, 1, latency);
}

void ResetSequence::body()
{
    prepare_clip();
    start_up();

    tally::run("clip load", [&] {
        load_guides();
        load_fields();
        build_lists();
        clear_outputs();
    });

    tally::run("core setup", [&] { program_core(settings_); });

    tally::run("display start", [&] { start_display(); });

    // stop, a gated step and run again on one pair
    tally::run("core stop", [&] {
        next_pair();
        mid_traffic();
        begin_watch();
        host_.write(address::core_run, 0);
        CHECK(wait_until([&] { return (host_.read(address::core_state) & 1) == 0; }, 100));
        uint32_t frozen = 0, later = 0;
        CHECK(bench_.cycle_counter(frozen));
        bench_.run_for(40);
        bench_.cycle_counter(later);
        CHECK_EQUAL(later, frozen);
        CHECK(release_of("core inputs") == nullptr);
    });

    tally::run("core step", [&] {
        mark_releases();
        const uint32_t steps = 500;
        uint32_t before = 0, after = 0;
        CHECK(bench_.cycle_counter(before));
        CHECK_EQUAL(host_.write_register(address::core_step, steps), 0);
        CHECK(wait_until([&] { return (host_.read(address::core_state) & 2) == 0; }, 100));
        bench_.run_for(2);
        bench_.cycle_counter(after);
        CHECK_EQUAL(after - before, steps);
        expect_release("core inputs", true, -1, 0);
        expect_release("core outputs", true, -1, 0);
    });

    tally::run("core run", [&] {
        mark_releases();
        host_.write(address::core_run, 1);
        CHECK(wait_until([&] { return (host_.read(address::core_state) & 1) == 1; }, 100));
        expect_release("core inputs", true, -1, 0);
        expect_release("core outputs", true, -1, 0);
        pair_complete();
        end_watch(true);
    });

    // the crossings stay closed until core_in_reset falls, and core_awake opens the ports one cycle later
    tally::run("core reset", [&] {
        next_pair();
        mid_traffic();
        begin_watch();
        host_.write(address::reset_pulse, 4);
        CHECK(wait_reset_clear(4));
        CHECK_EQUAL(host_.read(address::core + address::width), 640u);
        CHECK_EQUAL(host_.read(address::core + address::core_control), 0u);
        int released = 0;
        for (int channel = 0; channel < 6; channel++)
            released += !(bench_.sdram().peek(lists_[channel].front().address + 0x1C) & control::owned);
        CHECK_EQUAL(released, 0);
        expect_release("core registers", true, 0, -1);
        expect_release("core inputs", false, 0, -1);
        expect_release("core outputs", false, 0, -1);
        program_registers();
        pair_complete();
        end_watch(true);
    });

    int mem_halted = 0;
    tally::run("mem reset", [&] {
        next_pair();
        mid_traffic();
        begin_watch();
        host_.write(address::reset_pulse, 1);
        CHECK(wait_reset_clear(1));
        CHECK(wait_until([&] { return host_.read(address::sdram_status) == 1; }, 100));
        expect_release("waiting burst", true, -1, 0);

        // a burst cut on the bus finishes after the restart, so no channel halts
        bool done = wait_until(
            [&] {
                for (int channel = 0; channel < 7; channel++)
                    if (host_.read(address::channel(channel, address::dma_status)) & 2)
                        return true;
                uint32_t fwd = bench_.sdram().peek(lists_[4].back().address + 0x14);
                uint32_t bwd = bench_.sdram().peek(lists_[5].back().address + 0x14);
                return (fwd & 3u) == 1 && (bwd & 3u) == 1;
            },
            400 + 0.2 * options_.pairs * options_.width * (options_.height + 11));
        CHECK(done);
        int halted = 0;
        for (int channel = 0; channel < 7; channel++) {
            uint32_t status = host_.read(address::channel(channel, address::dma_status));
            if (status & 2) {
                std::printf("mem reset: channel %d halted, DMA_STATUS 0x%08x\n", channel, status);
                halted++;
            }
        }
        uint32_t tokens = host_.read(address::sdram_error_tokens);
        std::printf("mem reset: %d channels halted, %u error tokens\n", halted, tokens);
        CHECK_EQUAL(tokens, 0u);
        CHECK_EQUAL(halted, 0);
        mem_halted = halted;
        end_watch(true);
    });

    // the pair of the mem reset runs on
    tally::run("mem reset resume", [&] {
        CHECK_EQUAL(mem_halted, 0);
        if (mem_halted == 0)
            pair_complete();
        recover_halts();
    });

    // the next packet waits in the device until the reset has begun, so its first byte meets the release
    tally::run("usb reset", [&] {
        next_pair();
        mid_traffic();
        begin_watch();
        UsbFifoDevice& usb = bench_.usb();
        usb.set_stall_share(0);
        usb.send({0x01, 0x10, 0x00, 0x00, 0x00, 0x10, 0x00, 0x00, 0x00});
        CHECK(wait_until([&] { return usb.pending() == 0; }, 50));
        usb.hold_receive(true);
        bench_.on_port_event([&](const std::string& port, bool entered) {
            if (port == "usb receive" && entered)
                usb.hold_receive(false);
        });
        usb.send({0x02, 0x00, 0x00, 0x00, 0x00});
        CHECK(wait_until([&] { return usb.received().size() >= 6 && usb.pending() == 0; }, 50));
        bench_.run_for(2);
        bench_.on_port_event(nullptr);
        usb.hold_receive(false);
        usb.set_stall_share(options_.stall);

        // the reply to the reset write may be cut, the reply to the read may not
        auto& replies = usb.received();
        std::vector<uint8_t> last(replies.end() - std::min<size_t>(6, replies.size()), replies.end());
        std::printf("usb reset: %zu reply bytes after the reset request\n", replies.size());
        CHECK(replies.size() >= 6 && replies.size() <= 8);
        CHECK(last == std::vector<uint8_t>({0x82, 0x00, 0x50, 0x52, 0x4C, 0x46}));
        replies.clear();
        // the receive crossing opens after its session handshake, then OE_N leads RD_N by one edge
        expect_release("usb receive", false, 1, -1);
        const PortRelease* release = release_of("usb receive");
        if (release)
            CHECK(release->delay >= 2 && release->delay <= 16);

        CHECK_EQUAL(host_.read(address::reset_status) & 0x10u, 0u);
        pair_complete();
        end_watch(true);
    });

    // the first held access of the batch goes to the DMA; the display is left black with its syncs running
    tally::run("sys reset", [&] {
        next_pair();
        mid_traffic();
        begin_watch();
        // the clearing pass takes 32 cycles and channel 7 is the last visit after it, so 44 is the bound
        const uint32_t push_length = 0x40;
        held_access(true, address::channel(7, address::push_length), push_length, "dma registers", -1);
        const PortRelease* dma = release_of("dma registers");
        if (dma)
            CHECK(dma->delay >= 1 && dma->delay <= 44);
        for (const char* port : {"sdram registers", "display registers", "trace registers"})
            expect_release(port, true, 0, -1);

        int wrong = 0;
        for (int channel = 0; channel < 8; channel++)
            for (uint32_t offset : {address::dma_control, address::dma_status, address::dma_next,
                                    address::dma_desc_count, address::push_length}) {
                uint32_t expected = channel == 7 && offset == address::push_length ? push_length : 0;
                if (offset == address::push_length && channel != 7)
                    continue;
                wrong += host_.read(address::channel(channel, offset)) != expected;
            }
        CHECK_EQUAL(wrong, 0);
        int released = 0;
        for (int channel = 0; channel < 6; channel++)
            for (const Descriptor& descriptor : lists_[channel])
                released += bench_.sdram().peek(descriptor.address + 0x1C) != descriptor.control;
        CHECK_EQUAL(released, 0);
        CHECK_EQUAL(host_.read(address::display_control), 0u);
        CHECK_EQUAL(host_.read(address::entry_count), 0u);
        CHECK_EQUAL(host_.read(address::sdram_status), 1u);

        // channels 0 to 5 resume from the lists they held once the core is reset
        pushed_ = 0;
        bench_.display().clear_counts();
        host_.write(address::reset_pulse, 4);
        CHECK(wait_reset_clear(4));
        program_registers();
        clear_outputs();
        outputs_from_ = 0;
        start_pairs();
        pair_complete();
        CHECK_EQUAL(bench_.display().lit_pixels(), 0u);
        end_watch(false);
    });

    // SDRAM_STATUS comes through a synchronizer that a sys reset leaves running
    tally::run("sys reset first sdram access", [&] {
        held_access(false, address::sdram_status, 1, "sdram registers", 1);
    });

    tally::run("sys reset first access", [&] {
        held_access(false, address::entry_count, 0, "trace registers", 1);
        held_access(true, address::color_scale, 0x0123, "display registers", 1);
        CHECK_EQUAL(host_.read(address::color_scale), 0x0123u);
    });

    tally::run("display after sys reset", [&] { start_display(); });

    // the raster restarts at line 0 and the frame after the release stays black
    auto pix_reset = [&](bool hold) {
        next_pair();
        mid_traffic();
        begin_watch();
        bench_.display().expect_reset();
        const double hold_us = 20;
        if (hold) {
            host_.write(address::reset_hold, 8);
            bench_.run_for(hold_us);
            CHECK_EQUAL(host_.read(address::reset_status) & 8u, 8u);
            host_.write(address::reset_hold, 0);
        } else {
            host_.write(address::reset_pulse, 8);
        }
        CHECK(wait_reset_clear(8));
        CHECK(!bench_.display().resetting());
        uint64_t idle = bench_.display().idle_before_release();
        std::printf("%s: %llu idle pix cycles before the release\n", tally::counts().test.c_str(),
                    (unsigned long long)idle);
        CHECK(idle >= (hold ? uint64_t(hold_us * 71) : 64u));
        expect_release("line tokens", false, 0, -1);

        // the first falling edge of VSYNC, checked by the monitor at line 803, after the pulse only
        bench_.display().clear_counts();
        bench_.pix_speedup(64);
        int last_line = hold ? 20 : 810;
        CHECK(wait_until([&] { return bench_.display().line() == last_line; }, 1000));
        bench_.pix_speedup(1);
        CHECK_EQUAL(bench_.display().lit_pixels(), 0u);
        pair_complete();
        end_watch(false);
    };
    tally::run("pix reset", [&] { pix_reset(false); });
    tally::run("pix reset hold", [&] { pix_reset(true); });

    // a pair given up in mid-traffic leaves words in the stopped input channels, and the core reset drops them
    tally::run("pair restart", [&] {
        next_pair();
        mid_traffic();
        next_pair();
        pair_complete();
    });

    char text[32];
    std::snprintf(text, sizeof text, "0x%016llx", (unsigned long long)checksum_);
    results_.add("resets_checksum", text);
}

const RegisterSequence registration(
    {"resets",
     {"resets_checksum"},
     {{"short", "--width 64 --height 24 --pairs 1 --band-rows 8 --seed 1 --stall 0.2 --drift 100"},
      {"full-size", "--width 64 --height 24 --pairs 1 --band-rows 8 --seed 1 --stall 0.2 --drift 100"}},
     [](const Options& options) { return std::make_unique<ResetSequence>(options); }});

}
