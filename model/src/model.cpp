#include "flowref/model.hpp"

#include <cerrno>
#include <iterator>
#include <utility>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace flowref {

namespace {

constexpr int window_radius = 2;
constexpr int reach_rows = 8;
constexpr uint16_t padding_key = 0x8000;
constexpr uint16_t weight_limit = 255;
constexpr std::array<int, 25> candidate_lane = {1,  2,  3,  5,  6,  7,  9,  10, 11, 13, 14, 15, 17,
                                                18, 19, 21, 22, 23, 25, 26, 27, 28, 29, 30, 31};

int flow_u(uint32_t word) { return static_cast<int32_t>(word) >> 17; }

int flow_v(uint32_t word) { return static_cast<int32_t>(word << 15) >> 17; }

uint32_t flow_word(int u, int v, bool passed)
{
    return (static_cast<uint32_t>(u & 0x7FFF) << 17) | (static_cast<uint32_t>(v & 0x7FFF) << 2) |
           (passed ? 2u : 0u);
}

int spatial_weight(int dx, int dy)
{
    switch (dx * dx + dy * dy) {
    case 0: return 15;
    case 1: return 13;
    case 2: return 11;
    case 4: return 7;
    case 5: return 6;
    case 8: return 3;
    }
    throw std::invalid_argument("candidate offset outside the 5x5 window");
}

void validate(const Settings& settings)
{
    if (settings.width < 16 || settings.width > 640 || settings.width % 2 != 0)
        throw std::invalid_argument("width must be even and between 16 and 640");
    if (settings.height < 8 || settings.height > 400)
        throw std::invalid_argument("height must be between 8 and 400");
    if (settings.fail_factor > 15)
        throw std::invalid_argument("fail_factor must be between 0 and 15");
}

void require_size(const Settings& settings, const Frame& frame, const char* name)
{
    if (frame.size() != static_cast<size_t>(settings.width) * settings.height)
        throw std::invalid_argument(std::string(name) + " frame does not hold width*height words");
}

long parse_integer(const std::string& text, long low, long high, const std::string& where)
{
    if (text.empty() || !(text[0] == '-' || (text[0] >= '0' && text[0] <= '9')))
        throw std::runtime_error(where + ": not an integer: " + text);
    char* end = nullptr;
    errno = 0;
    long value = std::strtol(text.c_str(), &end, 10);
    if (errno != 0 || *end != '\0')
        throw std::runtime_error(where + ": not an integer: " + text);
    if (value < low || value > high)
        throw std::runtime_error(where + ": " + text + " is outside " + std::to_string(low) + " to " +
                                 std::to_string(high));
    return value;
}

}  // namespace

Settings default_settings()
{
    Settings settings;
    settings.threshold = 29;
    settings.fail_factor = 2;
    for (int distance = 0; distance < 1024; ++distance)
        settings.range[distance] = static_cast<uint8_t>(255 * 2304 / (2304 + distance * distance));
    return settings;
}

Settings load_settings(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot open settings file " + path);

    Settings settings;
    bool have_threshold = false;
    bool have_fail_factor = false;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        auto hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);

        std::istringstream stream(line);
        std::vector<std::string> fields;
        for (std::string field; stream >> field;)
            fields.push_back(field);
        if (fields.empty())
            continue;

        const std::string& name = fields[0];
        if (name == "range") {
            if (fields.size() != 3)
                throw std::runtime_error(where + ": expected 'range <index> <value>'");
            long index = parse_integer(fields[1], 0, 1023, where);
            settings.range[index] = static_cast<uint8_t>(parse_integer(fields[2], 0, 255, where));
            continue;
        }
        if (fields.size() != 2)
            throw std::runtime_error(where + ": expected '<name> <value>'");
        if (name == "width") {
            settings.width = static_cast<int>(parse_integer(fields[1], 16, 640, where));
            if (settings.width % 2 != 0)
                throw std::runtime_error(where + ": width must be even");
        } else if (name == "height") {
            settings.height = static_cast<int>(parse_integer(fields[1], 8, 400, where));
        } else if (name == "threshold") {
            settings.threshold = static_cast<uint16_t>(parse_integer(fields[1], 0, 65535, where));
            have_threshold = true;
        } else if (name == "fail_factor") {
            settings.fail_factor = static_cast<uint8_t>(parse_integer(fields[1], 0, 15, where));
            have_fail_factor = true;
        } else {
            throw std::runtime_error(where + ": unknown setting " + name);
        }
    }
    if (file.bad())
        throw std::runtime_error("cannot read settings file " + path);
    if (!have_threshold || !have_fail_factor)
        throw std::runtime_error(path + ": threshold and fail_factor must be given");
    return settings;
}

void save_settings(const std::string& path, const Settings& settings)
{
    validate(settings);
    std::ofstream file(path);
    if (!file)
        throw std::runtime_error("cannot write settings file " + path);
    file << "width " << settings.width << "\n";
    file << "height " << settings.height << "\n";
    file << "threshold " << settings.threshold << "\n";
    file << "fail_factor " << static_cast<int>(settings.fail_factor) << "\n";
    for (int index = 0; index < 1024; ++index)
        file << "range " << index << " " << static_cast<int>(settings.range[index]) << "\n";
    if (!file)
        throw std::runtime_error("cannot write settings file " + path);
}

Frame load_frame(const std::string& path, int width, int height)
{
    std::ifstream file(path, std::ios::binary);
    if (!file)
        throw std::runtime_error("cannot open frame file " + path);
    std::vector<unsigned char> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    size_t words = static_cast<size_t>(width) * height;
    if (bytes.size() != 4 * words)
        throw std::runtime_error(path + ": holds " + std::to_string(bytes.size()) + " bytes, expected " +
                                 std::to_string(4 * words));

    Frame frame(words);
    for (size_t index = 0; index < words; ++index) {
        const unsigned char* word = &bytes[4 * index];
        frame[index] = static_cast<uint32_t>(word[0]) | static_cast<uint32_t>(word[1]) << 8 |
                       static_cast<uint32_t>(word[2]) << 16 | static_cast<uint32_t>(word[3]) << 24;
    }
    return frame;
}

void save_frame(const std::string& path, const Frame& frame)
{
    std::vector<unsigned char> bytes(4 * frame.size());
    for (size_t index = 0; index < frame.size(); ++index) {
        for (int byte = 0; byte < 4; ++byte)
            bytes[4 * index + byte] = static_cast<unsigned char>(frame[index] >> (8 * byte));
    }
    std::ofstream file(path, std::ios::binary);
    file.write(reinterpret_cast<const char*>(bytes.data()), static_cast<std::streamsize>(bytes.size()));
    if (!file)
        throw std::runtime_error("cannot write frame file " + path);
}

bool check_vector(const Settings& settings, const Frame& own, const Frame& other, int x, int y)
{
    const int width = settings.width;
    const int height = settings.height;
    if (own.size() != static_cast<size_t>(width) * height || other.size() != own.size())
        throw std::invalid_argument("check_vector: frames do not hold width*height words");
    if (x < 0 || x >= width || y < 0 || y >= height)
        throw std::invalid_argument("check_vector: pixel outside the frame");

    uint32_t word = own[static_cast<size_t>(y) * width + x];
    int fu = flow_u(word);
    int fv = flow_v(word);

    int tx = 16 * x + fu;
    int ty = 16 * y + fv;
    int x0 = tx >> 4;
    int y0 = ty >> 4;
    int ax = tx & 15;
    int ay = ty & 15;

    // taps 00, 10, 01, 11
    const int tap_x[4] = {x0, x0 + 1, x0, x0 + 1};
    const int tap_y[4] = {y0, y0, y0 + 1, y0 + 1};
    const int tap_weight[4] = {(16 - ax) * (16 - ay), ax * (16 - ay), (16 - ax) * ay, ax * ay};

    // zero-weight taps are skipped before the bounds test, so that a target on the
    // last column or at exactly +8 rows behaves like its mirror image
    int su = 0;
    int sv = 0;
    for (int tap = 0; tap < 4; ++tap) {
        if (tap_weight[tap] == 0)
            continue;
        int xt = tap_x[tap];
        int yt = tap_y[tap];
        if (xt < 0 || xt >= width || yt < 0 || yt >= height || yt - y < -reach_rows || yt - y > reach_rows)
            return false;
        uint32_t back = other[static_cast<size_t>(yt) * width + xt];
        su += tap_weight[tap] * flow_u(back);
        sv += tap_weight[tap] * flow_v(back);
    }

    int iu = (su + 128) >> 8;
    int iv = (sv + 128) >> 8;
    int ru = fu + iu;
    int rv = fv + iv;
    int distance = (ru < 0 ? -ru : ru) + (rv < 0 ? -rv : rv);
    return distance <= settings.threshold;
}

uint16_t candidate_weight(const Settings& settings, int dx, int dy, uint32_t center_guide, uint32_t cand_guide,
                          bool cand_passed, bool in_frame)
{
    int spatial = spatial_weight(dx, dy);
    if (settings.fail_factor > 15)
        throw std::invalid_argument("fail_factor must be between 0 and 15");
    if (!in_frame)
        return 0;

    int distance = 0;
    for (int shift = 0; shift < 24; shift += 8) {
        int difference = static_cast<int>((center_guide >> shift) & 0xFF) - static_cast<int>((cand_guide >> shift) & 0xFF);
        distance += difference < 0 ? -difference : difference;
    }

    int weight = (spatial * settings.range[distance]) >> 4;
    if (!cand_passed)
        weight = (weight * settings.fail_factor) >> 4;
    return static_cast<uint16_t>(weight);
}

void sort_network(std::array<uint16_t, 32>& keys, std::array<uint16_t, 32>& weights)
{
    for (uint16_t weight : weights)
        if (weight > weight_limit)
            throw std::invalid_argument("sort_network: weight outside 8 bits");

    for (int k = 2; k <= 32; k *= 2) {
        for (int j = k / 2; j >= 1; j /= 2) {
            for (int i = 0; i < 32; ++i) {
                int l = i ^ j;
                if (l <= i)
                    continue;
                bool ascending = (i & k) == 0;
                bool swap = ascending ? keys[i] > keys[l] : keys[l] > keys[i];
                if (swap) {
                    std::swap(keys[i], keys[l]);
                    std::swap(weights[i], weights[l]);
                }
            }
        }
    }
}

int16_t weighted_median(const std::array<int16_t, 25>& values, const std::array<uint16_t, 25>& weights)
{
    std::array<uint16_t, 32> keys;
    std::array<uint16_t, 32> lane_weights;
    keys.fill(padding_key);
    lane_weights.fill(0);
    for (int candidate = 0; candidate < 25; ++candidate) {
        if (values[candidate] < -16384 || values[candidate] > 16383)
            throw std::invalid_argument("weighted_median: value outside 15 bits");
        if (weights[candidate] > weight_limit)
            throw std::invalid_argument("weighted_median: weight outside 8 bits");
        int lane = candidate_lane[candidate];
        keys[lane] = static_cast<uint16_t>((values[candidate] & 0x7FFF) ^ 0x4000);
        lane_weights[lane] = weights[candidate];
    }

    sort_network(keys, lane_weights);

    uint32_t total = 0;
    for (uint16_t weight : lane_weights)
        total += weight;
    if (total == 0)
        return values[12];

    uint32_t prefix = 0;
    int winner = 31;
    for (int lane = 0; lane < 32; ++lane) {
        prefix += lane_weights[lane];
        if (2 * prefix >= total) {
            winner = lane;
            break;
        }
    }
    int component = (keys[winner] & 0x7FFF) ^ 0x4000;
    return static_cast<int16_t>(component >= 0x4000 ? component - 0x8000 : component);
}

RefineResult refine(const Settings& settings, const Frame& fwd, const Frame& bwd, const Frame& guide0,
                    const Frame& guide1)
{
    validate(settings);
    require_size(settings, fwd, "forward flow");
    require_size(settings, bwd, "backward flow");
    require_size(settings, guide0, "guide t");
    require_size(settings, guide1, "guide t+1");

    const int width = settings.width;
    const int height = settings.height;
    const size_t pixels = fwd.size();

    std::vector<char> fwd_passed(pixels);
    std::vector<char> bwd_passed(pixels);
    for (int y = 0; y < height; ++y) {
        for (int x = 0; x < width; ++x) {
            fwd_passed[static_cast<size_t>(y) * width + x] = check_vector(settings, fwd, bwd, x, y);
            bwd_passed[static_cast<size_t>(y) * width + x] = check_vector(settings, bwd, fwd, x, y);
        }
    }

    auto filter = [&](const Frame& field, const std::vector<char>& passed, const Frame& guide) {
        Frame out(pixels);
        std::array<int16_t, 25> u_values;
        std::array<int16_t, 25> v_values;
        std::array<uint16_t, 25> weights;
        for (int y = 0; y < height; ++y) {
            for (int x = 0; x < width; ++x) {
                size_t center = static_cast<size_t>(y) * width + x;
                int candidate = 0;
                for (int dy = -window_radius; dy <= window_radius; ++dy) {
                    for (int dx = -window_radius; dx <= window_radius; ++dx, ++candidate) {
                        int cx = x + dx;
                        int cy = y + dy;
                        bool in_frame = cx >= 0 && cx < width && cy >= 0 && cy < height;
                        if (!in_frame) {
                            u_values[candidate] = 0;
                            v_values[candidate] = 0;
                            weights[candidate] = 0;
                            continue;
                        }
                        size_t index = static_cast<size_t>(cy) * width + cx;
                        u_values[candidate] = static_cast<int16_t>(flow_u(field[index]));
                        v_values[candidate] = static_cast<int16_t>(flow_v(field[index]));
                        weights[candidate] =
                            candidate_weight(settings, dx, dy, guide[center], guide[index], passed[index], true);
                    }
                }
                int u = weighted_median(u_values, weights);
                int v = weighted_median(v_values, weights);
                out[center] = flow_word(u, v, passed[center]);
            }
        }
        return out;
    };

    RefineResult result;
    result.fwd = filter(fwd, fwd_passed, guide0);
    result.bwd = filter(bwd, bwd_passed, guide1);
    return result;
}

}  // namespace flowref
