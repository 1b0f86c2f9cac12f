#pragma once

#include <functional>
#include <string>
#include <vector>

// what a port did after one release of a reset or clock stop, as reported by reset_ports.sv
struct PortRelease {
    std::string port;
    bool open = false;
    bool presented = false;
    int delay = 0;
    int taken_in_reset = 0;
    double time_us = 0;
};

std::vector<PortRelease>& port_releases();

// called in the cycle a reset or stop is first seen (entered true) and in the first cycle after it
std::function<void(const std::string&, bool entered)>& port_event_hook();
