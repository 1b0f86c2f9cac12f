#include "tally.hpp"
#include "trace_checks.hpp"

#include <algorithm>
#include <functional>

// A recording from ARM as the trace chapter describes it: level samples every 50 cycles, one stall of
// crossing 2 from cycle 100 to 299 under the minimum of 32, one descriptor of channel 3 and refreshes that the
// model saw three cycles before their entries.
constexpr uint32_t minimum = 32;

struct Synthetic {
    std::vector<TraceEntry> entries;
    std::vector<uint64_t> model_edges;
    trace::ChannelList list;
    uint64_t armed = 1000;
};

static Synthetic make_recording()
{
    Synthetic recording;
    std::vector<TraceEntry> events;
    auto event = [&](uint32_t source, uint32_t timestamp, uint32_t code, uint32_t payload) {
        events.push_back({source, timestamp, code, payload});
    };
    for (uint32_t time = 0; time <= 400; time += 50)
        for (uint32_t channel = 0; channel < trace::levels; channel++)
            event(trace::level_source + channel, time, trace::level_sample, channel == 3 ? 0x0010u : 0u);
    event(10, 132, trace::stall_start | 2, minimum);
    event(10, 300, trace::stall_end | 2, 200);

    recording.list.channel = 3;
    recording.list.addresses = {0x0503'0000, 0x0503'0020};
    recording.list.lengths = {2048, 1024};
    recording.list.from_start = recording.list.whole = true;
    const uint32_t times[2][4] = {{20, 30, 200, 210}, {40, 60, 300, 320}};
    for (int descriptor = 0; descriptor < 2; descriptor++)
        for (uint32_t kind = trace::fetch; kind <= trace::write_back; kind++)
            event(3, times[descriptor][kind - 1], kind,
                  (kind == trace::complete ? recording.list.lengths[size_t(descriptor)]
                                           : recording.list.addresses[size_t(descriptor)]) >> 3);

    // a refresh before ARM, four after it and one just after the last entry
    for (uint64_t edge : {900ull, 1100ull, 1104ull, 1200ull, 1350ull, 1399ull}) {
        recording.model_edges.push_back(edge);
        int64_t timestamp = int64_t(edge) + 3 - int64_t(recording.armed) - 1;
        if (timestamp >= 0 && timestamp < 400)
            event(trace::refresh_source, uint32_t(timestamp), trace::refresh, 2);
    }
    std::stable_sort(events.begin(), events.end(),
                     [](const TraceEntry& a, const TraceEntry& b) { return a.timestamp < b.timestamp; });
    recording.entries = events;
    return recording;
}

// runs every check on a recording and returns the faults and the events they need lost
static int faults_of(const Synthetic& recording, uint32_t lost, int& needed)
{
    trace::Faults faults("synthetic");
    trace::Window window = trace::window_of(recording.entries, true);
    trace::check_codes(recording.entries, faults);
    trace::check_dma(recording.entries, {recording.list}, lost, needed, faults);
    trace::check_stalls(recording.entries, window, minimum, lost, needed, faults);
    trace::check_levels(recording.entries, 50, window, 1u << 3, 0xF7, lost, needed, faults);
    trace::RefreshTiming timing;
    timing.model_edges = &recording.model_edges;
    timing.armed_lo = timing.armed_hi = recording.armed;
    trace::check_refresh(recording.entries, window, timing, lost, needed, faults);
    return faults.count();
}

static void expect(const char* name, const std::function<void(Synthetic&)>& change, int faults, int needed,
                   uint32_t lost = 0)
{
    tally::run(name, [&] {
        Synthetic recording = make_recording();
        change(recording);
        int counted = 0;
        CHECK_EQUAL(faults_of(recording, lost, counted), faults);
        CHECK_EQUAL(counted, needed);
    });
}

static size_t find(const Synthetic& recording, uint32_t source, uint32_t code, size_t skip = 0)
{
    for (size_t i = 0; i < recording.entries.size(); i++)
        if (recording.entries[i].source == source && recording.entries[i].code == code && skip-- == 0)
            return i;
    return recording.entries.size();
}

int main()
{
    expect("clean recording", [](Synthetic&) {}, 0, 0);
    expect("unknown code", [](Synthetic& r) { r.entries[find(r, 3, trace::dispatch)].code = 0x0A; }, 3, 1);
    expect("timestamp back", [](Synthetic& r) { r.entries[find(r, 3, trace::dispatch)].timestamp = 10; }, 1, 0);
    expect("stall length one long", [](Synthetic& r) { r.entries[find(r, 10, trace::stall_end | 2)].payload = 201; }, 1, 0,
           100);
    expect("stall length short under loss", [](Synthetic& r) { r.entries[find(r, 10, trace::stall_end | 2)].payload = 150; },
           0, 2, 100);
    expect("stall length too short for a loss", [](Synthetic& r) { r.entries[find(r, 10, trace::stall_end | 2)].payload = 180; },
           1, 0, 100);
    expect("stall no longer than the minimum", [](Synthetic& r) { r.entries[find(r, 10, trace::stall_end | 2)].payload = 32; },
           2, 2);
    expect("stall start off the minimum", [](Synthetic& r) { r.entries[find(r, 10, trace::stall_start | 2)].payload = 31; },
           2, 0);
    expect("second stall start", [](Synthetic& r) { r.entries[find(r, 10, trace::stall_end | 2)].code = trace::stall_start | 2; },
           2, 1);
    expect("stall open at ARM", [](Synthetic& r) { auto at = find(r, 10, trace::stall_start | 2);
                                                   r.entries.erase(r.entries.begin() + long(at));
                                                   r.entries[find(r, 10, trace::stall_end | 2)].payload = 333; }, 0, 0);
    expect("stall start missing after ARM", [](Synthetic& r) { r.entries.erase(r.entries.begin() + long(find(r, 10, trace::stall_start | 2))); },
           1, 1);
    expect("descriptors swapped", [](Synthetic& r) { std::swap(r.entries[find(r, 3, trace::fetch)].payload,
                                                               r.entries[find(r, 3, trace::fetch, 1)].payload); },
           2, 1);
    expect("write-back missing", [](Synthetic& r) { r.entries.erase(r.entries.begin() + long(find(r, 3, trace::write_back, 1))); },
           1, 1);
    expect("write-back missing under loss",
           [](Synthetic& r) { r.entries.erase(r.entries.begin() + long(find(r, 3, trace::write_back, 1))); }, 0, 1, 1);
    expect("sample missing", [](Synthetic& r) { r.entries.erase(r.entries.begin() + long(find(r, 0x84, trace::level_sample, 2))); },
           1, 1);
    expect("sample off the interval", [](Synthetic& r) { r.entries[find(r, 0x87, trace::level_sample, 1)].timestamp = 51; },
           2, 1);
    expect("idle level moving", [](Synthetic& r) { r.entries[find(r, 0x86, trace::level_sample)].payload = 1; }, 1, 0);
    expect("refresh missing", [](Synthetic& r) { r.entries.erase(r.entries.begin() + long(find(r, 14, trace::refresh, 1))); },
           1, 1);
    expect("refresh missing under loss",
           [](Synthetic& r) { r.entries.erase(r.entries.begin() + long(find(r, 14, trace::refresh, 2))); }, 0, 1, 1);
    expect("refresh late", [](Synthetic& r) { r.entries[find(r, 14, trace::refresh, 3)].timestamp += 30; }, 1, 0);
    expect("refresh owed zero", [](Synthetic& r) { r.entries[find(r, 14, trace::refresh)].payload = 0; }, 1, 0);
    return tally::finish();
}
