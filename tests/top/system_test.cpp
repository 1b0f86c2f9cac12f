#include "sequence.hpp"

#include <algorithm>
#include <cstdio>

// one line per sequence with a run of this kind: name, result keys both views must have, options
static int list_runs(const std::vector<SequenceType>& types, const std::string& kind)
{
    for (const SequenceType& type : types) {
        int runs = 0;
        for (const SequenceRun& run : type.runs) {
            if (run.kind != kind)
                continue;
            std::string keys;
            for (const std::string& key : type.compared)
                keys += (keys.empty() ? "" : ",") + key;
            std::printf("%s %s %s\n", type.name.c_str(), keys.empty() ? "-" : keys.c_str(), run.options.c_str());
            runs++;
        }
        if (runs > 1) {
            std::fprintf(stderr, "sequence %s has %d runs of kind %s\n", type.name.c_str(), runs, kind.c_str());
            return 2;
        }
    }
    return 0;
}

int main(int argc, char** argv)
{
    Options options = parse_options(argc, argv);
    std::vector<SequenceType>& types = sequence_types();
    std::sort(types.begin(), types.end(), [](const SequenceType& a, const SequenceType& b) { return a.name < b.name; });
    for (size_t i = 0; i < types.size(); i++) {
        const std::string& name = types[i].name;
        bool plain = !name.empty() && name.find_first_not_of("abcdefghijklmnopqrstuvwxyz0123456789_") == std::string::npos;
        if (!plain || (i > 0 && name == types[i - 1].name)) {
            std::printf("sequence name %s is not a unique word of lower-case letters, digits and underscores\n",
                        name.c_str());
            return 2;
        }
    }
    if (!options.list.empty())
        return list_runs(types, options.list);

    auto type = std::find_if(types.begin(), types.end(),
                             [&](const SequenceType& candidate) { return candidate.name == options.sequence; });
    if (type == types.end()) {
        std::printf("unknown sequence %s, known:", options.sequence.c_str());
        for (const SequenceType& candidate : types)
            std::printf(" %s", candidate.name.c_str());
        std::printf("\n");
        return 2;
    }

    std::printf("system test: %s view, %dx%d, %d pairs, seed %u, stall %.2f, drift %.0f ppm\n", options.view.c_str(),
                options.width, options.height, options.pairs, options.seed, options.stall, options.drift);
    std::unique_ptr<Sequence> sequence = type->make(options);
    return sequence->run();
}
