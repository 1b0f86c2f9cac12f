#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

struct TraceEntry {
    uint32_t source = 0, timestamp = 0, code = 0, payload = 0;
};

namespace trace {

constexpr uint32_t fetch = 0x01, dispatch = 0x02, complete = 0x03, write_back = 0x04, dma_error = 0x05;
constexpr uint32_t stall_start = 0x10, stall_end = 0x20, refresh = 0x30, underrun = 0x31;
constexpr uint32_t core_run = 0x38, core_reset = 0x3B;
constexpr uint32_t level_sample = 0x40, timestamp_wrap = 0xF0, host_trigger = 0xF1;
constexpr uint32_t level_source = 0x80, marker_source = 0xFF;
constexpr uint32_t refresh_source = 14, crossings = 12, levels = 8;
constexpr uint32_t fifo_words = 64;

inline uint32_t crossing_source(uint32_t crossing) { return crossing < 6 ? 8 + crossing : crossing < 9 ? 14 : 15; }

inline std::string describe(const std::vector<TraceEntry>& entries, size_t index)
{
    char text[96];
    const TraceEntry& entry = entries[index];
    std::snprintf(text, sizeof text, "entry %zu (source 0x%02x, code 0x%02x, timestamp %u, payload 0x%06x)", index,
                  entry.source, entry.code, entry.timestamp, entry.payload);
    return text;
}

// counts faults and prints the first few
class Faults {
public:
    explicit Faults(std::string what) : what_(std::move(what)) {}

    void add(const std::string& message)
    {
        if (count_ < 6)
            std::printf("%s: %s\n", what_.c_str(), message.c_str());
        count_++;
    }

    int count() const { return count_; }

private:
    std::string what_;
    int count_ = 0;
};

// the window the recording kept, as far as the readout tells
struct Window {
    bool from_arm = false;  // nothing recorded since ARM was dropped
    uint32_t first = 0, last = 0;
};

inline Window window_of(const std::vector<TraceEntry>& entries, bool from_arm)
{
    Window window;
    window.from_arm = from_arm;
    if (!entries.empty()) {
        window.first = from_arm ? 0 : entries.front().timestamp;
        window.last = entries.back().timestamp;
    }
    return window;
}

// every source and code one of the chapter's, and timestamps in presentation order
inline void check_codes(const std::vector<TraceEntry>& entries, Faults& faults)
{
    for (size_t i = 0; i < entries.size(); i++) {
        const TraceEntry& entry = entries[i];
        uint32_t source = entry.source, code = entry.code;
        bool known = false;
        if (source < 8)
            known = code >= fetch && code <= dma_error && (code != dma_error || entry.payload < 16);
        else if (source < 14)
            known = code == (stall_start | (source - 8)) || code == (stall_end | (source - 8));
        else if (source < 16) {
            for (uint32_t crossing = 0; crossing < crossings; crossing++)
                known |= crossing_source(crossing) == source &&
                         (code == (stall_start | crossing) || code == (stall_end | crossing));
            if (source == 14)
                known |= code == refresh;
            else
                known |= code == underrun || (code >= core_run && code <= core_reset);
        } else if (source >= level_source && source < level_source + levels)
            known = code == level_sample && entry.payload < 0x10000;
        else if (source == marker_source)
            known = code == host_trigger && entry.payload == 0;
        if (!known)
            faults.add("source or code outside the chapter: " + describe(entries, i));
        if (i > 0 && entry.timestamp < entries[i - 1].timestamp)
            faults.add("timestamp goes back at " + describe(entries, i));
    }
}

// STALL_START and STALL_END alternate per crossing. Both carry the cycles since the first cycle of the stall, so
// timestamp minus payload is the same for the two, and the end carries more than the minimum. A start carries the
// minimum exactly on a crossing with a source of its own and at least the minimum where it can wait for its turn.
// A break in the alternation needs at least one lost event. A lost end and start between two entries place the
// end's first cycle at least the start's payload plus two cycles after the start's, and count two.
inline std::vector<int> check_stalls(const std::vector<TraceEntry>& entries, const Window& window, uint32_t minimum,
                                     uint32_t lost, int& needed, Faults& faults)
{
    std::vector<int> stalls(crossings, 0);
    for (uint32_t crossing = 0; crossing < crossings; crossing++) {
        bool own_source = crossing_source(crossing) < 14;
        int last = -1;
        int64_t first = 0;
        uint32_t started = 0;
        for (size_t i = 0; i < entries.size(); i++) {
            const TraceEntry& entry = entries[i];
            if (entry.source != crossing_source(crossing))
                continue;
            if (entry.code == (stall_start | crossing)) {
                if (last == 1) {
                    needed++;
                    if (lost == 0)
                        faults.add("second STALL_START without an end at " + describe(entries, i));
                }
                if (entry.payload < minimum || (own_source && entry.payload != minimum))
                    faults.add("STALL_START payload off the minimum of " + std::to_string(minimum) + " at " +
                               describe(entries, i));
                first = int64_t(entry.timestamp) - entry.payload;
                started = entry.payload;
                last = 1;
                stalls[crossing]++;
            } else if (entry.code == (stall_end | crossing)) {
                if (entry.payload <= minimum)
                    faults.add("stall no longer than the minimum of " + std::to_string(minimum) + " at " +
                               describe(entries, i));
                int64_t end_first = int64_t(entry.timestamp) - entry.payload;
                bool saturated = entry.payload == 0xFFFFFF;
                if (last == 0) {
                    needed++;
                    if (lost == 0)
                        faults.add("second STALL_END without a start at " + describe(entries, i));
                } else if (last == 1 && (saturated ? int64_t(entry.timestamp) - first < 0xFFFFFF : end_first != first)) {
                    char text[64];
                    std::snprintf(text, sizeof text, ", first cycle %lld against %lld", (long long)end_first,
                                  (long long)first);
                    if (!saturated && end_first >= first + started + 2) {
                        needed += 2;
                        if (lost == 0)
                            faults.add("stall length at " + describe(entries, i) + text);
                    } else {
                        faults.add("stall length at " + describe(entries, i) + text);
                    }
                } else if (last == -1 && window.from_arm && int64_t(entry.payload) <= int64_t(entry.timestamp) + minimum) {
                    // the first end of a recording from ARM closes a stall whose start came before timestamp 0
                    needed++;
                    if (lost == 0)
                        faults.add("stall open at ARM too short at " + describe(entries, i));
                }
                last = 0;
            }
        }
    }
    return stalls;
}

// every level input sampled at each multiple of the interval, in input order, halves as the channel has them
inline int check_levels(const std::vector<TraceEntry>& entries, uint32_t interval, const Window& window,
                        uint32_t moving, uint32_t idle, uint32_t lost, int& needed, Faults& faults)
{
    std::map<uint32_t, std::vector<uint32_t>> samples;
    uint32_t seen_moving = 0;
    int count = 0;
    for (size_t i = 0; i < entries.size(); i++) {
        const TraceEntry& entry = entries[i];
        if (entry.source < level_source || entry.source >= level_source + levels)
            continue;
        count++;
        uint32_t channel = entry.source - level_source;
        if (interval == 0 || entry.timestamp % interval != 0)
            faults.add("sample off the interval at " + describe(entries, i));
        samples[entry.timestamp].push_back(channel);
        uint32_t from_memory = entry.payload & 0xFF, to_memory = entry.payload >> 8 & 0xFF;
        bool has_from = channel < 4 || channel >= 6, has_to = channel == 4 || channel == 5 || channel == 7;
        if ((!has_from && from_memory) || (!has_to && to_memory) || from_memory > fifo_words || to_memory > fifo_words)
            faults.add("level outside its FIFO at " + describe(entries, i));
        if (entry.payload != 0)
            seen_moving |= 1u << channel;
        if ((idle >> channel & 1) && entry.payload != 0)
            faults.add("level of an idle channel at " + describe(entries, i));
    }
    for (uint32_t channel = 0; channel < levels; channel++)
        if ((moving >> channel & 1) && !(seen_moving >> channel & 1))
            faults.add("level input " + std::to_string(channel) + " reads zero in every sample");
    if (interval == 0 || entries.empty())
        return count;

    // a kept window can start inside the samples of one cycle, and the stop can cut the samples of the last
    uint32_t first = (window.first + interval - 1) / interval * interval;
    for (uint64_t time = first; time <= window.last; time += interval) {
        auto found = samples.find(uint32_t(time));
        std::vector<uint32_t> got = found == samples.end() ? std::vector<uint32_t>{} : found->second;
        for (size_t k = 1; k < got.size(); k++)
            if (got[k] <= got[k - 1])
                faults.add("samples out of input order at timestamp " + std::to_string(time));
        uint32_t low = time == first && !window.from_arm && !got.empty() ? got.front() : 0;
        uint32_t high = time == window.last ? (got.empty() ? 0 : got.back() + 1) : levels;
        int missing = int(high > low ? high - low : 0) - int(got.size());
        if (missing > 0) {
            needed += missing;
            if (lost == 0)
                faults.add(std::to_string(missing) + " samples missing at timestamp " + std::to_string(time));
        }
    }
    return count;
}

// REFRESH entries against the refreshes of the sdram model, with the sys edges that bound the ARM write
struct RefreshTiming {
    const std::vector<uint64_t>* model_edges = nullptr;
    uint64_t armed_lo = 0, armed_hi = 0;
    uint32_t allowance = 16;
};

inline int check_refresh(const std::vector<TraceEntry>& entries, const Window& window, const RefreshTiming& timing,
                         uint32_t lost, int& needed, Faults& faults)
{
    std::vector<size_t> found;
    for (size_t i = 0; i < entries.size(); i++) {
        if (entries[i].source == refresh_source && entries[i].code == refresh) {
            found.push_back(i);
            uint32_t owed = entries[i].payload;
            if (owed < 1 || owed > 8)
                faults.add("refreshes owed outside 1 to 8 at " + describe(entries, i));
        }
    }

    // presented at sys edge armed + 1 + timestamp, at most the allowance after the model saw the command
    const std::vector<uint64_t>& model = *timing.model_edges;
    int64_t low = int64_t(timing.armed_lo) - 1, high = int64_t(timing.armed_hi) + 2;
    int64_t allowance = timing.allowance;
    int64_t window_start = high + window.first;
    int64_t window_end = low + window.last - allowance;
    std::vector<size_t> inside;
    for (size_t m = 0; m < model.size(); m++)
        if (int64_t(model[m]) >= window_start && int64_t(model[m]) <= window_end)
            inside.push_back(m);
    auto offset = [&](size_t m, size_t k) { return int64_t(model[m]) - int64_t(entries[found[k]].timestamp); };

    // every entry matched in order to one model refresh with a common offset, unmatched ones inside the window lost
    int best = -1;
    for (size_t start = 0; start < model.size() && !found.empty(); start++) {
        if (offset(start, 0) < low - allowance || offset(start, 0) > high)
            continue;
        std::vector<size_t> matched{start};
        int64_t least = offset(start, 0), most = least;
        for (size_t k = 1; k < found.size(); k++) {
            // model refreshes too early for this entry are the ones whose entries were lost
            size_t m = matched.back() + 1;
            while (m < model.size() && offset(m, k) < low - allowance)
                m++;
            if (m >= model.size() || offset(m, k) > high)
                break;
            matched.push_back(m);
            least = std::min(least, offset(m, k));
            most = std::max(most, offset(m, k));
        }
        if (matched.size() != found.size() || most - least > allowance)
            continue;
        int missing = 0;
        for (size_t m : inside)
            missing += !std::binary_search(matched.begin(), matched.end(), m);
        if (best < 0 || missing < best)
            best = missing;
    }
    if (found.empty())
        best = int(inside.size());
    if (best < 0) {
        char text[128];
        std::snprintf(text, sizeof text, "%zu REFRESH entries match no run of the %zu model refreshes", found.size(),
                      model.size());
        faults.add(text);
    } else if (best > 0) {
        needed += best;
        if (lost == 0)
            faults.add(std::to_string(best) + " of " + std::to_string(inside.size()) +
                       " model refreshes inside the window not recorded");
    }
    return int(found.size());
}

// descriptor events of one channel in list order, each descriptor fetched, dispatched, completed and written back
struct ChannelList {
    uint32_t channel = 0;
    std::vector<uint32_t> addresses, lengths;
    bool from_start = false;  // the list was started inside the window
    bool whole = false;       // and every event of it was presented before the last entry
};

inline int check_dma(const std::vector<TraceEntry>& entries, const std::vector<ChannelList>& lists, uint32_t lost,
                     int& needed, Faults& faults)
{
    int count = 0;
    for (uint32_t channel = 0; channel < 8; channel++) {
        const ChannelList* list = nullptr;
        for (const ChannelList& candidate : lists)
            if (candidate.channel == channel)
                list = &candidate;
        std::string name = "channel " + std::to_string(channel);
        std::vector<std::vector<size_t>> kinds(6);
        for (size_t i = 0; i < entries.size(); i++) {
            if (entries[i].source != channel)
                continue;
            count++;
            if (!list)
                faults.add("event of a channel without a list at " + describe(entries, i));
            else if (entries[i].code == dma_error)
                faults.add("DMA_ERROR at " + describe(entries, i));
            else if (entries[i].code < fetch || entries[i].code > write_back)
                faults.add("code outside the DMA codes at " + describe(entries, i));
            else
                kinds[entries[i].code].push_back(i);
        }
        if (!list)
            continue;

        // each kind in list order, a descriptor skipped only by a lost event
        size_t descriptors = list->addresses.size();
        std::vector<std::vector<long>> position(6, std::vector<long>(descriptors, -1));
        for (uint32_t kind = fetch; kind <= write_back; kind++) {
            const std::vector<size_t>& got = kinds[kind];
            size_t next = 0;
            bool placed = list->from_start;
            for (size_t k = 0; k < got.size(); k++) {
                uint32_t payload = entries[got[k]].payload;
                auto expected = [&](size_t descriptor) {
                    return (kind == complete ? list->lengths[descriptor] : list->addresses[descriptor]) >> 3 & 0xFFFFFF;
                };
                size_t descriptor = next;
                while (descriptor < descriptors && expected(descriptor) != payload)
                    descriptor++;
                if (descriptor >= descriptors) {
                    faults.add(name + " out of list order or payload at " + describe(entries, got[k]));
                    continue;
                }
                if (placed && descriptor != next) {
                    needed += int(descriptor - next);
                    if (lost == 0)
                        faults.add(name + " descriptor " + std::to_string(next) + " skipped by " +
                                   describe(entries, got[k]));
                }
                placed = true;
                position[kind][descriptor] = long(got[k]);
                next = descriptor + 1;
            }
            if (list->whole && next < descriptors) {
                needed += int(descriptors - next);
                if (lost == 0)
                    faults.add(name + ": " + std::to_string(got.size()) + " events of code " + std::to_string(kind) +
                               " for " + std::to_string(descriptors) + " descriptors");
            }
        }

        // each descriptor's events in the order of its life (equal lengths place completions only without losses)
        for (size_t descriptor = 0; descriptor < descriptors; descriptor++) {
            for (uint32_t kind = dispatch; kind <= write_back; kind++) {
                long at = position[kind][descriptor], before = position[kind - 1][descriptor];
                if ((kind == complete || kind - 1 == complete) && lost != 0)
                    continue;
                if (at >= 0 && before >= 0 && at < before)
                    faults.add(name + " descriptor " + std::to_string(descriptor) + ": code " + std::to_string(kind) +
                               " recorded before code " + std::to_string(kind - 1));
            }
        }
    }
    return count;
}

}
