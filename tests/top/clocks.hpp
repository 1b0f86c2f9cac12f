#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <random>
#include <string>
#include <vector>

// independent free-running clocks, each with its own slowly wandering frequency error
class ClockSet {
public:
    struct Clock {
        std::string name;
        double nominal_period_ps;
        double ppm = 0;
        double ppm_target = 0;
        double speedup = 1;
        double next_edge_ps = 0;
        bool level = false;
        uint64_t rising_edges = 0;
    };

    ClockSet(uint32_t seed, double drift_ppm) : random_(seed), drift_ppm_(drift_ppm) {}

    int add(const std::string& name, double megahertz)
    {
        Clock clock;
        clock.name = name;
        clock.nominal_period_ps = 1e6 / megahertz;
        std::uniform_real_distribution<double> phase(0.0, clock.nominal_period_ps);
        clock.next_edge_ps = phase(random_);
        if (drift_ppm_ > 0) {
            clock.ppm = draw_ppm();
            clock.ppm_target = draw_ppm();
        }
        clocks_.push_back(clock);
        return int(clocks_.size()) - 1;
    }

    // moves time to the next edge of any clock and returns the clocks that toggle there
    double advance(std::vector<int>& toggled)
    {
        toggled.clear();
        double now = clocks_[0].next_edge_ps;
        for (const Clock& clock : clocks_)
            now = std::min(now, clock.next_edge_ps);

        for (size_t i = 0; i < clocks_.size(); i++) {
            Clock& clock = clocks_[i];
            if (clock.next_edge_ps > now + 1e-3)
                continue;
            clock.level = !clock.level;
            if (clock.level)
                clock.rising_edges++;
            if (clock.level && drift_ppm_ > 0 && clock.rising_edges % 1024 == 0)
                wander(clock);
            clock.next_edge_ps += 0.5 * clock.nominal_period_ps * (1.0 + 1e-6 * clock.ppm) / clock.speedup;
            toggled.push_back(int(i));
        }
        now_ps_ = now;
        return now;
    }

    // shortens the period by factor from the next edge on
    void set_speedup(int index, double factor) { clocks_[size_t(index)].speedup = factor; }

    const Clock& clock(int index) const { return clocks_[size_t(index)]; }
    double now_ps() const { return now_ps_; }

private:
    double draw_ppm()
    {
        std::uniform_real_distribution<double> spread(-drift_ppm_, drift_ppm_);
        return spread(random_);
    }

    // a step of 0.5 ppm per 1024 cycles, toward a target redrawn when reached
    void wander(Clock& clock)
    {
        double step = 0.5;
        if (std::abs(clock.ppm_target - clock.ppm) <= step) {
            clock.ppm = clock.ppm_target;
            clock.ppm_target = draw_ppm();
        } else {
            clock.ppm += clock.ppm_target > clock.ppm ? step : -step;
        }
    }

    std::mt19937 random_;
    double drift_ppm_;
    double now_ps_ = 0;
    std::vector<Clock> clocks_;
};
