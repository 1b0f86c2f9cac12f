#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

struct VideoPins {
    bool de = false;
    bool hsync = false;
    bool vsync = true;
    uint32_t rgb = 0;
};

// raster at the video pins, one sample per pix cycle; line and column count the pins, so the
// three-cycle pipeline of the display needs no correction
class DisplayMonitor {
public:
    static constexpr int columns = 1440;
    static constexpr int lines = 823;
    static constexpr int active_columns = 1280;
    static constexpr int active_lines = 800;

    // UNDERRUN_COLOR at its reset value, which no coded pixel takes
    static constexpr uint32_t underrun_color = 0x404040;

    void sample(const VideoPins& pins)
    {
        bool idle = !pins.de && !pins.hsync && pins.vsync && pins.rgb == 0;
        if (resetting_) {
            idle_run_ = idle ? idle_run_ + 1 : 0;
            previous_vsync_ = pins.vsync;
            return;
        }

        // the first falling edge of VSYNC starts line 803
        if (!locked_ && previous_vsync_ && !pins.vsync) {
            locked_ = true;
            line_ = 803;
            column_ = 0;
        }
        previous_vsync_ = pins.vsync;
        if (!locked_)
            return;

        bool active = column_ < active_columns && line_ < active_lines;
        bool hsync = column_ >= 1328 && column_ < 1360;
        bool vsync = !(line_ >= 803 && line_ <= 808);
        if (pins.de != active || pins.hsync != hsync || pins.vsync != vsync || (!active && pins.rgb != 0))
            fail(pins);

        if (active) {
            active_pixels_++;
            lit_pixels_ += pins.rgb != 0;
            underrun_pixels_ += pins.rgb == underrun_color;
        }
        if (capture_ == Capture::armed && line_ == capture_first_ && column_ == 0)
            capture_ = Capture::running;
        if (capture_ == Capture::running && active)
            captured_.push_back(pins.rgb);

        if (++column_ == columns) {
            column_ = 0;
            if (capture_ == Capture::running && line_ == capture_first_ + capture_count_ - 1)
                capture_ = Capture::done;
            if (++line_ == lines)
                line_ = 0;
        }
    }

    // a pix reset restarts the raster, so the monitor waits for the next VSYNC
    void unlock() { locked_ = false; }

    // From a pix reset request on, samples only count toward the idle run
    // that the reset must show, and the release relocks the raster. The
    // release is reported one pix edge after rst_pix_n rises, and the pins
    // show line 0, column 0 three edges after the release, which puts the
    // first falling edge of VSYNC 1,156,323 edges after it.
    void expect_reset()
    {
        resetting_ = true;
        idle_run_ = 0;
    }

    void released()
    {
        if (!resetting_)
            return;
        resetting_ = false;
        idle_before_release_ = idle_run_;
        locked_ = true;
        line_ = lines - 1;
        column_ = columns - 2;
    }

    bool resetting() const { return resetting_; }
    uint64_t idle_before_release() const { return idle_before_release_; }

    // active pixels of display lines first to first + count - 1, from the next time the raster reaches first
    void capture(int first, int count)
    {
        capture_first_ = first;
        capture_count_ = count;
        captured_.clear();
        captured_.reserve(size_t(count) * active_columns);
        capture_ = Capture::armed;
    }

    void clear_counts()
    {
        active_pixels_ = 0;
        lit_pixels_ = 0;
        underrun_pixels_ = 0;
    }

    bool locked() const { return locked_; }
    int line() const { return line_; }
    int column() const { return column_; }
    bool captured() const { return capture_ == Capture::done; }
    const std::vector<uint32_t>& pixels() const { return captured_; }
    uint64_t active_pixels() const { return active_pixels_; }
    uint64_t lit_pixels() const { return lit_pixels_; }
    uint64_t underrun_pixels() const { return underrun_pixels_; }
    uint64_t errors() const { return errors_; }
    const std::vector<std::string>& messages() const { return messages_; }

private:
    void fail(const VideoPins& pins)
    {
        errors_++;
        if (messages_.size() >= 8)
            return;
        char text[160];
        std::snprintf(text, sizeof text, "video at line %d column %d: DE %d HSYNC %d VSYNC %d RGB 0x%06x", line_,
                      column_, pins.de, pins.hsync, pins.vsync, pins.rgb);
        messages_.push_back(text);
    }

    enum class Capture { idle, armed, running, done };

    bool locked_ = false;
    bool previous_vsync_ = true;
    int line_ = 0;
    int column_ = 0;
    Capture capture_ = Capture::idle;
    int capture_first_ = 0;
    int capture_count_ = 0;
    std::vector<uint32_t> captured_;
    uint64_t active_pixels_ = 0;
    uint64_t lit_pixels_ = 0;
    uint64_t underrun_pixels_ = 0;
    bool resetting_ = false;
    uint64_t idle_run_ = 0;
    uint64_t idle_before_release_ = 0;
    uint64_t errors_ = 0;
    std::vector<std::string> messages_;
};
