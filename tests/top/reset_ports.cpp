#include "reset_ports.hpp"

#include "verilated.h"

std::vector<PortRelease>& port_releases()
{
    static std::vector<PortRelease> releases;
    return releases;
}

std::function<void(const std::string&, bool)>& port_event_hook()
{
    static std::function<void(const std::string&, bool)> hook;
    return hook;
}

extern "C" void reset_port_entry(const char* name)
{
    if (port_event_hook())
        port_event_hook()(name, true);
}

extern "C" void reset_port_first_cycle(const char* name)
{
    if (port_event_hook())
        port_event_hook()(name, false);
}

extern "C" void reset_port_release(const char* name, int open, int presented, int delay, int taken_in_reset)
{
    PortRelease release;
    release.port = name;
    release.open = open != 0;
    release.presented = presented != 0;
    release.delay = delay;
    release.taken_in_reset = taken_in_reset;
    release.time_us = double(Verilated::threadContextp()->time()) * 1e-6;
    port_releases().push_back(release);
}
