#include "sequence.hpp"

#include "flowref/color.hpp"
#include "tally.hpp"

#include <cinttypes>
#include <cmath>
#include <cstdio>

namespace {

constexpr uint32_t underrun_color = 0x40'4040;
constexpr uint32_t step_cycles = 1000;
constexpr int64_t first_vsync = 803 * 1440 + 3;
constexpr double sys_per_line = 1440 * 62.5 / 71.0;

// the timestamp is set this far below the wrap right after ARM
constexpr uint32_t before_wrap = 2048;

// 400 source lines of 2,560 bytes, with the read address of every line
struct DisplayList {
    uint32_t address = 0;
    std::vector<uint32_t> lines;
};

// The checks below name flops inside flowref_system. A build without them (the
// netlist) compiles, and the checks that need them fail.
template <typename Root>
auto probe_pix_reset(const Root& root, int)
    -> decltype(root.flowref_system__DOT__u_reset_control__DOT____Vcellout__g_domain__BRA__3__KET____DOT__u_reset__rst_n,
                int())
{
    return root.flowref_system__DOT__u_reset_control__DOT____Vcellout__g_domain__BRA__3__KET____DOT__u_reset__rst_n;
}
template <typename Root>
int probe_pix_reset(const Root&, long)
{
    return -1;
}

template <typename Root>
auto set_timestamp(Root& root, uint32_t value, int) -> decltype(root.flowref_system__DOT__u_trace__DOT__timestamp, bool())
{
    root.flowref_system__DOT__u_trace__DOT__timestamp = value;
    return true;
}
template <typename Root>
bool set_timestamp(Root&, uint32_t, long)
{
    return false;
}

// the display at the top level: channel 6 entering lists from channel 4's frame tags, underruns, a held pix reset,
// and the trace events and trigger output that the other sequences leave out
class DisplaySequence : public Sequence {
public:
    using Sequence::Sequence;

private:
    void body() override;
    void core_control_events();
    std::vector<TraceEntry> control_entries(const char* name, const std::function<void()>& action);
    int control_faults(const std::vector<TraceEntry>& entries, const std::vector<std::pair<uint32_t, uint32_t>>& expected);
    void tagged_pair();
    void display_frames();
    void pix_reset_held();
    void display_trace_checks();
    void trigger_rise();

    DisplayList load_display_list(uint32_t where, uint32_t rows, int individual, uint32_t filler);
    std::vector<uint32_t> expected_line(const DisplayList& list, int line);
    bool wait_line(int line, double timeout_us);

    DisplayList run_list_, tag_lists_[2];
    std::vector<int> underrun_lines_;
    int clear_line_ = 0;
    uint32_t control_lost_ = 0;
    Recording display_trace_;
};

void DisplaySequence::body()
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

    core_control_events();
    tagged_pair();
    display_frames();
    pix_reset_held();
    display_trace_checks();
    trigger_rise();
}

DisplayList DisplaySequence::load_display_list(uint32_t where, uint32_t rows, int individual, uint32_t filler)
{
    const uint32_t line_bytes = 2560;
    DisplayList list;
    list.address = where;
    flowref::Frame image;
    auto add = [&](uint32_t read_address, uint32_t lines, uint32_t control_word) {
        uint32_t words[8] = {read_address, 0, line_bytes * lines, where + 32, 0, 0, 0x600, control_word};
        image.insert(image.end(), words, words + 8);
        where += 32;
        for (uint32_t k = 0; k < lines; k++)
            list.lines.push_back(read_address + k * line_bytes);
    };
    for (int line = 0; line < individual; line++)
        add(rows + uint32_t(line * options_.width * 4), 1, control::owned | (line == 0 ? control::start_of_frame : 0));
    add(filler, uint32_t(400 - individual), control::owned | control::end_of_frame);
    load(list.address, image);
    return list;
}

// colors of display line y, from source line y / 2 as it is in the SDRAM now
std::vector<uint32_t> DisplaySequence::expected_line(const DisplayList& list, int line)
{
    std::vector<uint32_t> colors(DisplayMonitor::active_columns);
    uint32_t base = list.lines[size_t(line / 2)];
    for (int x = 0; x < DisplayMonitor::active_columns; x++)
        colors[size_t(x)] = flowref::flow_color(bench_.sdram().peek(base + 4 * uint32_t(x / 2)), display_scale);
    return colors;
}

bool DisplaySequence::wait_line(int line, double timeout_us)
{
    return wait_until([&] { return bench_.display().locked() && bench_.display().line() == line; }, timeout_us);
}

// the core control entries of one host action, recorded alone from ARM to CLEAR
std::vector<TraceEntry> DisplaySequence::control_entries(const char* name, const std::function<void()>& action)
{
    Recording recording;
    configure_trace(0, 0, 0, 0, recording);
    arm_trace(1, recording);
    action();
    bench_.run_for(5);
    host_.write(address::trace_control, 4);
    read_trace(recording);
    report_recording(name, recording);
    CHECK_EQUAL(recording.status & 0x0Fu, 0u);
    control_lost_ = recording.lost;

    std::vector<TraceEntry> entries;
    for (const TraceEntry& entry : recording.entries)
        if (entry.code >= trace::core_run && entry.code <= trace::core_reset)
            entries.push_back(entry);
    std::printf("%s:", name);
    for (const TraceEntry& entry : entries)
        std::printf(" source %u code 0x%02x payload %u at %u,", entry.source, entry.code, entry.payload,
                    entry.timestamp);
    std::printf(" LOST_EVENTS %u\n", control_lost_);
    return entries;
}

// exactly the expected codes and payloads from source 15, or a part of them when events were lost
int DisplaySequence::control_faults(const std::vector<TraceEntry>& entries,
                                    const std::vector<std::pair<uint32_t, uint32_t>>& expected)
{
    size_t at = 0;
    int faults = 0;
    for (const TraceEntry& entry : entries) {
        while (at < expected.size() && (expected[at].first != entry.code || expected[at].second != entry.payload))
            at++;
        if (at == expected.size() || entry.source != 15) {
            faults++;
            continue;
        }
        at++;
    }
    size_t missing = expected.size() > entries.size() ? expected.size() - entries.size() : 0;
    if (missing > control_lost_ || (control_lost_ == 0 && entries.size() != expected.size()))
        faults++;
    return faults;
}

// stop, step, reset and run again with the core idle, each action under its own recording
void DisplaySequence::core_control_events()
{
    const uint32_t stop = trace::core_run + 1, step = trace::core_run + 2;

    tally::run("trace core stop", [&] {
        std::vector<TraceEntry> entries = control_entries("core_stop", [&] {
            host_.write(address::core_run, 0);
            CHECK(wait_until([&] { return (host_.read(address::core_state) & 1) == 0; }, 100));
        });
        CHECK_EQUAL(control_faults(entries, {{stop, 0}}), 0);
    });

    // the step holds the clock enable high for exactly its count of core cycles
    tally::run("trace core step", [&] {
        std::vector<TraceEntry> entries = control_entries("core_step", [&] {
            CHECK_EQUAL(host_.write_register(address::core_step, step_cycles), 0);
            bench_.run_for(25);
            CHECK(wait_until([&] { return (host_.read(address::core_state) & 2) == 0; }, 100));
        });
        CHECK_EQUAL(control_faults(entries, {{step, step_cycles}, {trace::core_run, 0}, {stop, 0}}), 0);
        if (entries.size() == 3) {
            double cycles = double(entries[2].timestamp - entries[1].timestamp) * 50.0 / 62.5;
            std::printf("trace core step: clock enable high for %.1f core cycles by the trace\n", cycles);
            CHECK(std::fabs(cycles - step_cycles) <= 3);
        }
    });

    tally::run("trace core reset", [&] {
        std::vector<TraceEntry> entries = control_entries("core_reset", [&] {
            host_.write(address::reset_pulse, 4);
            CHECK(wait_reset_clear(4));
        });
        CHECK_EQUAL(control_faults(entries, {{trace::core_reset, 0}}), 0);
    });

    tally::run("trace core run", [&] {
        std::vector<TraceEntry> entries = control_entries("core_run", [&] {
            host_.write(address::core_run, 1);
            CHECK(wait_until([&] { return (host_.read(address::core_state) & 1) == 1; }, 100));
        });
        CHECK_EQUAL(control_faults(entries, {{trace::core_run, 0}}), 0);
        program_registers();
    });
}

// pair 0 runs to its end and names list T0 in its frame tag, pair 1 is held by a stop and names T1
void DisplaySequence::tagged_pair()
{
    tally::run("pair with a display tag", [&] {
        run_list_ = load_display_list(display_list_address(), frame_address(16), 200, frame_address(96));
        tag_lists_[0] = load_display_list(display_list_address() + 0x4000, frame_address(48), 4, frame_address(97));
        tag_lists_[1] = load_display_list(display_list_address() + 0x8000, frame_address(49), 4, frame_address(98));

        uint32_t pair0_end = 0;
        for (Descriptor& descriptor : lists_[4]) {
            if (!(descriptor.control & control::end_of_frame))
                continue;
            descriptor.frame_tag = tag_lists_[descriptor.pair].address;
            bench_.sdram().poke(descriptor.address + 0x18, descriptor.frame_tag);
            if (descriptor.pair == 0)
                pair0_end = descriptor.address;
        }

        start_pairs();
        CHECK(wait_until([&] { return (bench_.sdram().peek(pair0_end + 0x14) & 3) == 1; }, 2000));
        host_.write(address::core_run, 0);
        CHECK(wait_until([&] { return (host_.read(address::core_state) & 1) == 0; }, 100));
        CHECK_EQUAL(host_.read(address::channel(4, address::dma_frame_tag)), tag_lists_[0].address);
        CHECK_EQUAL((bench_.sdram().peek(lists_[4].back().address + 0x14) & 1), 0u);
    });
}

// Channel 6 shows the list started by RUN. The first pulse latches T0 and is dropped, because channel 6 is still
// fetching that list. The memory is held by a warm restart across the start of the frame, which starves the
// display, while the trace records the underruns and a timestamp wrap. Pair 1 completes during the frame, so the
// second pulse latches T1 and finds channel 6 waiting at the frame boundary, and T1 is shown next.
void DisplaySequence::display_frames()
{
    bool reached = false;
    tally::run("display underrun", [&] {
        configure_trace(0, 0, 0, 0, display_trace_);
        host_.write(address::color_scale, display_scale);
        CHECK_EQUAL(host_.read(address::underrun_color), underrun_color);
        host_.write(address::channel(6, address::dma_next), run_list_.address);
        host_.write(address::channel(6, address::dma_control), 1);
        arm_trace(1, display_trace_);
        CHECK(set_timestamp(bench_.root(), 0u - before_wrap, 0));

        bench_.pix_speedup(64);
        reached = wait_line(770, 1000);
        bench_.pix_speedup(1);
        CHECK(reached);
        if (!reached)
            return;
        host_.write(address::display_control, 1);
        CHECK(bench_.display().line() < 790);
        bench_.display().capture(0, DisplayMonitor::active_lines);

        // the restart begins in the blanking, when channel 6 has filled the line buffer and its FIFO
        CHECK(wait_line(796, 30 * line_us));
        host_.write(address::reset_hold, 1);
        CHECK_EQUAL(host_.read(address::sdram_status) & 2u, 2u);
        CHECK(wait_line(16, 60 * line_us));
        host_.write(address::reset_hold, 0);
        CHECK(wait_until([&] { return (host_.read(address::reset_status) & 1) == 0; }, 100));

        CHECK(wait_line(64, 60 * line_us));
        host_.write(address::trace_control, 4);
        clear_line_ = bench_.display().line();
        CHECK_EQUAL(host_.read(address::display_frame_tag), tag_lists_[0].address);
        CHECK_EQUAL(host_.read(address::frame_requests), 1u);

        // pair 1 runs on while the frame is shown
        host_.write(address::core_run, 1);
        CHECK(wait_outputs());
        CHECK_EQUAL(host_.read(address::channel(4, address::dma_frame_tag)), tag_lists_[1].address);
        bench_.run_for(20);
        CHECK_EQUAL(unfinished_descriptors(), 0);
        CHECK_EQUAL(refined_errors(), 0);
        CHECK(bench_.display().line() < 790);

        CHECK(wait_until([&] { return bench_.display().captured(); }, 800 * line_us));
        CHECK(wait_line(801, 3 * line_us));

        // every line of the frame is its source line or the underrun color
        const int columns = DisplayMonitor::active_columns;
        const std::vector<uint32_t>& pixels = bench_.display().pixels();
        CHECK_EQUAL(pixels.size(), size_t(DisplayMonitor::active_lines) * columns);
        int other = 0;
        uint64_t checksum = 0xCBF29CE484222325ull;
        underrun_lines_.clear();
        for (int line = 0; line < DisplayMonitor::active_lines && pixels.size() == size_t(800) * columns; line++) {
            std::vector<uint32_t> expected = expected_line(run_list_, line);
            bool shown = true, underrun = true;
            for (int x = 0; x < columns; x++) {
                uint32_t pixel = pixels[size_t(line) * columns + size_t(x)];
                shown &= pixel == expected[size_t(x)];
                underrun &= pixel == underrun_color;
                checksum = (checksum ^ pixel) * 0x100000001B3ull;
            }
            if (underrun)
                underrun_lines_.push_back(line);
            else if (!shown && other++ < 4)
                std::printf("display line %d is neither its source line nor the underrun color\n", line);
        }
        std::printf("display underrun: %zu lines in the underrun color", underrun_lines_.size());
        if (!underrun_lines_.empty())
            std::printf(", lines %d to %d", underrun_lines_.front(), underrun_lines_.back());
        std::printf(", trace cleared at line %d\n", clear_line_);
        CHECK_EQUAL(other, 0);
        CHECK(!underrun_lines_.empty());
        CHECK(underrun_lines_.empty() || underrun_lines_.front() >= 4);

        CHECK_EQUAL(host_.read(address::underrun_count), uint32_t(underrun_lines_.size()));
        CHECK_EQUAL(host_.read(address::display_status), 3u);
        host_.write(address::display_status, 1);
        CHECK_EQUAL(host_.read(address::display_status), 2u);
        CHECK_EQUAL(host_.read(address::sdram_error_tokens), 0u);
        CHECK_EQUAL(bench_.display().errors(), 0u);
        report_video();

        char text[32];
        std::snprintf(text, sizeof text, "0x%016" PRIx64, checksum);
        results_.add("display_frame_checksum", text);
        results_.add("underrun_lines", uint64_t(underrun_lines_.size()));
    });

    tally::run("display list from the latched tag", [&] {
        CHECK_EQUAL(host_.read(address::display_frame_tag), tag_lists_[1].address);
        CHECK_EQUAL(host_.read(address::frame_requests), 2u);
        bench_.display().capture(0, 8);
        CHECK(wait_until([&] { return bench_.display().captured(); }, 40 * line_us));

        const int columns = DisplayMonitor::active_columns;
        const std::vector<uint32_t>& pixels = bench_.display().pixels();
        CHECK_EQUAL(pixels.size(), size_t(8) * columns);
        int wrong = 0, apart_run = 0, apart_dropped = 0;
        for (int line = 0; line < 8 && pixels.size() == size_t(8) * columns; line++) {
            std::vector<uint32_t> expected = expected_line(tag_lists_[1], line);
            std::vector<uint32_t> run = expected_line(run_list_, line);
            std::vector<uint32_t> dropped = expected_line(tag_lists_[0], line);
            for (int x = 0; x < columns; x++) {
                uint32_t pixel = pixels[size_t(line) * columns + size_t(x)];
                if (pixel != expected[size_t(x)] && wrong++ < 4)
                    std::printf("display line %d column %d: 0x%06x, expected 0x%06x from list T1\n", line, x, pixel,
                                expected[size_t(x)]);
                apart_run += expected[size_t(x)] != run[size_t(x)];
                apart_dropped += expected[size_t(x)] != dropped[size_t(x)];
            }
        }
        std::printf("display list from the latched tag: %d of %d pixels differ from the run list, %d from T0\n",
                    apart_run, 8 * columns, apart_dropped);
        CHECK_EQUAL(wrong, 0);
        CHECK(apart_run > 0);
        CHECK(apart_dropped > 0);
        CHECK_EQUAL(host_.read(address::underrun_count), uint32_t(underrun_lines_.size()));
        CHECK_EQUAL(host_.read(address::channel(6, address::dma_status)) & 2u, 0u);
        CHECK_EQUAL(bench_.display().errors(), 0u);
    });
}

// A long pix reset with the display running, then the raster at 64 times the rate up to the first VSYNC
void DisplaySequence::pix_reset_held()
{
    struct Watch {
        uint64_t sample = 0, reset_samples = 0, idle_faults = 0, lit = 0, enabled = 0;
        int64_t release = -1, first_de = -1, first_hsync = -1, vsync = -1;
        bool probe_missing = false;
    } watch;
    uint32_t underruns = 0;

    tally::run("pix reset held", [&] {
        underruns = host_.read(address::underrun_count);
        bench_.pix_watcher = [&](const VideoPins& pins) {
            watch.sample++;
            int level = probe_pix_reset(bench_.root(), 0);
            watch.probe_missing |= level < 0;
            if (level == 0) {
                watch.reset_samples++;
                watch.idle_faults += pins.de || pins.hsync || !pins.vsync || pins.rgb != 0;
                return;
            }
            if (watch.reset_samples == 0 || watch.vsync >= 0)
                return;
            if (watch.release < 0)
                watch.release = int64_t(watch.sample);
            if (!pins.vsync) {
                watch.vsync = int64_t(watch.sample);
                return;
            }
            if (pins.de && watch.first_de < 0)
                watch.first_de = int64_t(watch.sample);
            if (pins.hsync && watch.first_hsync < 0)
                watch.first_hsync = int64_t(watch.sample);
            watch.enabled += pins.de;
            watch.lit += pins.rgb != 0;
        };

        bench_.display().unlock();
        host_.write(address::reset_hold, 8);
        CHECK_EQUAL(host_.read(address::reset_hold), 8u);
        CHECK_EQUAL(host_.read(address::reset_status) & 8u, 8u);
        bench_.run_for(300);
        CHECK_EQUAL(host_.read(address::reset_status) & 8u, 8u);
        host_.write(address::reset_hold, 0);
        bench_.pix_speedup(64);
        CHECK(wait_until([&] { return watch.vsync >= 0; }, 400));
        CHECK(wait_until([&] { return bench_.display().locked() && bench_.display().line() == 810; }, 50));
        bench_.pix_speedup(1);
        bench_.pix_watcher = nullptr;

        std::printf("pix reset held: %" PRIu64 " pix cycles in reset, release at sample %" PRId64
                    ", first DE %+" PRId64 ", first HSYNC %+" PRId64 ", first VSYNC low %+" PRId64 "\n",
                    watch.reset_samples, watch.release, watch.first_de - watch.release,
                    watch.first_hsync - watch.release, watch.vsync - watch.release);
        CHECK(!watch.probe_missing);
        CHECK(watch.reset_samples > 300 * 71);
        CHECK_EQUAL(watch.idle_faults, uint64_t(0));
        CHECK_EQUAL(host_.read(address::reset_status) & 8u, 0u);
        CHECK_EQUAL(host_.read(address::underrun_count), underruns);
        CHECK_EQUAL(bench_.display().errors(), 0u);
    });

    tally::run("first vsync after pix reset", [&] {
        CHECK_EQUAL(watch.vsync - watch.release, first_vsync);
        CHECK_EQUAL(watch.first_de - watch.release, int64_t(3));
        CHECK_EQUAL(watch.first_hsync - watch.release, int64_t(1328 + 3));
        CHECK_EQUAL(watch.enabled, uint64_t(DisplayMonitor::active_lines) * DisplayMonitor::active_columns);
        CHECK_EQUAL(watch.lit, uint64_t(0));
        results_.add("first_vsync_cycles", uint64_t(watch.vsync - watch.release));
        host_.write(address::display_control, 0);
    });
}

// the recording of the display frames, read once the display is off
void DisplaySequence::display_trace_checks()
{
    tally::run("trace underrun events", [&] {
        read_trace(display_trace_);
        report_recording("display", display_trace_);
        CHECK_EQUAL(display_trace_.status & 0x0Fu, 0u);

        std::vector<const TraceEntry*> underruns;
        for (const TraceEntry& entry : display_trace_.entries)
            if (entry.code == trace::underrun)
                underruns.push_back(&entry);
        trace::Faults faults("trace underrun events");
        std::vector<int> seen;
        for (const TraceEntry* entry : underruns) {
            if (entry->source != 15 || entry->payload >= 800)
                faults.add("underrun entry from source " + std::to_string(entry->source) + " with payload " +
                           std::to_string(entry->payload));
            seen.push_back(int(entry->payload));
        }
        for (int line : underrun_lines_)
            if (line >= clear_line_)
                faults.add("underrun at line " + std::to_string(line) + " after the recording ended");

        // in display order, each a whole number of lines after the one before
        size_t missing = 0, at = 0;
        for (int line : underrun_lines_) {
            if (at < seen.size() && seen[at] == line)
                at++;
            else
                missing++;
        }
        if (at != seen.size())
            faults.add("entries that match no underrun line at the pins: " + std::to_string(seen.size() - at));
        for (size_t i = 1; i < underruns.size(); i++) {
            double gap = double(underruns[i]->timestamp - underruns[i - 1]->timestamp);
            double lines = double(int(underruns[i]->payload) - int(underruns[i - 1]->payload));
            if (std::fabs(gap - lines * sys_per_line) > 4)
                faults.add("underrun entries " + std::to_string(gap) + " sys cycles apart for " +
                           std::to_string(lines) + " lines");
        }
        std::printf("trace underrun events: %zu entries for %zu lines at the pins, LOST_EVENTS %u\n", underruns.size(),
                    underrun_lines_.size(), display_trace_.lost);
        CHECK_EQUAL(faults.count(), 0);
        CHECK(!underruns.empty());
        CHECK(missing <= display_trace_.lost);
    });

    tally::run("trace wrap marker", [&] {
        std::vector<size_t> markers;
        for (size_t i = 0; i < display_trace_.entries.size(); i++)
            if (display_trace_.entries[i].source == trace::marker_source)
                markers.push_back(i);
        CHECK_EQUAL(markers.size(), size_t(1));
        if (markers.size() != 1)
            return;
        const std::vector<TraceEntry>& entries = display_trace_.entries;
        const TraceEntry& marker = entries[markers[0]];
        CHECK_EQUAL(marker.code, trace::timestamp_wrap);
        CHECK_EQUAL(marker.payload, 1u);
        CHECK_EQUAL(marker.timestamp, 0u);

        // one wrap of 2^32 per marker passed keeps time going forward
        uint64_t previous = 0;
        int backwards = 0, late = 0;
        for (size_t i = 0; i < entries.size(); i++) {
            uint64_t time = entries[i].timestamp + (i >= markers[0] ? uint64_t(1) << 32 : 0);
            backwards += time < previous;
            late += i < markers[0] && entries[i].timestamp >= 0u - before_wrap;
            previous = time;
        }
        std::printf("trace wrap marker: entry %zu of %zu, %d entries in the %u cycles before it\n", markers[0],
                    entries.size(), late, before_wrap);
        CHECK_EQUAL(backwards, 0);
        CHECK(late > 0);
    });
}

// ARM with FORCE and a full pre-trigger depth stops at the host trigger entry. With trace_trigger high from the
// recording before, the low stretch at the pin runs from timestamp 0 to the cycle after that entry is written.
void DisplaySequence::trigger_rise()
{
    tally::run("trace trigger rise", [&] {
        Recording first, second;
        configure_trace(0, 4095, 0, 0, first);
        arm_trace(3, first);
        CHECK(wait_trace_done(100));
        CHECK(bench_.trigger_pin());
        CHECK_EQUAL(host_.read(address::trace_status), 0x16u);

        int64_t fall = -1, rise = -1;
        bool previous = bench_.trigger_pin();
        bench_.sys_watcher = [&] {
            bool level = bench_.trigger_pin();
            if (previous && !level && fall < 0)
                fall = int64_t(bench_.sys_edges());
            if (!previous && level && fall >= 0 && rise < 0)
                rise = int64_t(bench_.sys_edges());
            previous = level;
        };
        configure_trace(0, 4095, 0, 0, second);
        arm_trace(3, second);
        CHECK(wait_trace_done(100));
        bench_.sys_watcher = nullptr;
        read_trace(second);
        report_recording("trigger", second);

        // entries leave one per cycle in order, the first three cycles after it is presented
        int64_t written = -1;
        for (const TraceEntry& entry : second.entries)
            written = std::max(int64_t(entry.timestamp) + 3, written + 1);
        std::printf("trace trigger rise: low for %" PRId64 " sys cycles, %zu entries, the last written at %" PRId64
                    "\n", rise - fall, second.entries.size(), written);
        CHECK(fall >= 0 && rise > fall);
        CHECK_EQUAL(second.status, 0x16u);
        CHECK(!second.entries.empty());
        CHECK_EQUAL(second.trigger, second.count - 1);
        if (!second.entries.empty()) {
            const TraceEntry& last = second.entries.back();
            CHECK(last.source == trace::marker_source && last.code == trace::host_trigger && last.timestamp == 0);
        }
        CHECK_EQUAL(rise - fall, written + 1);
        results_.add("trigger_low_cycles", uint64_t(rise - fall));
    });
}

const RegisterSequence registration(
    {"display",
     {"display_frame_checksum", "trace_display_checksum", "trace_core_step_checksum", "first_vsync_cycles"},
     {{"short", "--width 64 --height 24 --pairs 2 --band-rows 8 --seed 1 --stall 0.2 --drift 100"}},
     [](const Options& options) { return std::make_unique<DisplaySequence>(options); }});

}
