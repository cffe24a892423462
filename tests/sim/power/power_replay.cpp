// Replays recorded bench ports into the netlists and writes SAIF activity over windows
#include "Vscmp_top.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include "power_ports.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

struct Window {
    std::string name;
    uint64_t from_ps;
    uint64_t to_ps;
    std::string file;
    bool opened = false;
    bool closed = false;
};

template <typename T>
static void load(const char*& cursor, T& value) {
    std::memcpy(&value, cursor, sizeof(value));
    cursor += sizeof(value);
}

template <typename T>
static bool same(const char*& cursor, const T& value) {
    const bool equal = std::memcmp(&value, cursor, sizeof(value)) == 0;
    cursor += sizeof(value);
    return equal;
}

int main(int argc, char** argv) {
    std::string record_path;
    std::vector<Window> windows;
    for (int index = 1; index + 1 < argc; index += 2) {
        const std::string argument = argv[index];
        if (argument == "--record") {
            record_path = argv[index + 1];
        } else if (argument == "--window") {
            // NAME:FROM_PS:TO_PS:FILE
            Window window;
            char name[256];
            char file[4096];
            unsigned long long from = 0;
            unsigned long long to = 0;
            if (std::sscanf(argv[index + 1], "%255[^:]:%llu:%llu:%4095s", name, &from, &to, file) != 4 || to <= from) {
                std::fprintf(stderr, "POWER ERROR bad window %s\n", argv[index + 1]);
                return 2;
            }
            window.name = name;
            window.from_ps = from;
            window.to_ps = to;
            window.file = file;
            windows.push_back(window);
        }
    }
    FILE* record = std::fopen(record_path.c_str(), "rb");
    if (!record || windows.empty()) {
        std::fprintf(stderr, "POWER ERROR no record or no window\n");
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->traceEverOn(true);
    auto top = std::make_unique<Vscmp_top>(context.get(), "TOP");

    // Each window has a second file that holds only the values at its opening. The SAIF
    // writer counts a toggle for every bit that is high at its first dump, so those
    // are taken off again afterwards.
    std::vector<std::unique_ptr<VerilatedSaifC>> opening_traces;
    std::vector<std::unique_ptr<VerilatedSaifC>> window_traces;
    for (size_t index = 0; index < windows.size(); ++index) {
        opening_traces.push_back(std::make_unique<VerilatedSaifC>());
        top->trace(opening_traces.back().get(), 99);
        window_traces.push_back(std::make_unique<VerilatedSaifC>());
        top->trace(window_traces.back().get(), 99);
    }

    // record layout, as the recording run writes it
    size_t size = sizeof(uint64_t) + 1;
#define POWER_SIZE(name, width, kind) size += sizeof(top->name);
    POWER_INPUTS(POWER_SIZE)
    POWER_OUTPUTS(POWER_SIZE)
#undef POWER_SIZE
    std::vector<char> buffer(size);

    uint64_t slots = 0;
    uint64_t compared = 0;
    uint64_t mismatches = 0;
    std::map<std::string, uint64_t> mismatched_ports;
    size_t active = 0;
    uint64_t now = 0;
    while (active < windows.size() && std::fread(buffer.data(), 1, size, record) == size) {
        const char* cursor = buffer.data();
        load(cursor, now);
        uint8_t armed = 0;
        load(cursor, armed);
        const char* inputs = cursor;
        slots++;

        // A window closes on its own time, with the values that stood until this slot.
        Window& window = windows[active];
        if (window.opened && now >= window.to_ps) {
            window_traces[active]->dump(window.to_ps);
            window_traces[active]->close();
            window.closed = true;
            std::printf("POWER window %s from %llu to %llu ps\n", window.name.c_str(),
                        (unsigned long long)window.from_ps, (unsigned long long)window.to_ps);
            active++;
            if (active == windows.size()) break;
        }
        context->time(now);

        // Clock edges first, with the other inputs as they stood, since the bench changes
        // its inputs only after the edges of the same time slot.
        cursor = inputs;
#define POWER_CLOCK(name, width, clock) \
    if (clock) load(cursor, top->name); else cursor += sizeof(top->name);
        POWER_INPUTS(POWER_CLOCK)
#undef POWER_CLOCK
        top->eval();
        cursor = inputs;
#define POWER_LOAD(name, width, clock) load(cursor, top->name);
        POWER_INPUTS(POWER_LOAD)
#undef POWER_LOAD
        top->eval();

        // every output that the bench can judge must equal the RTL's
#define POWER_COMPARE(name, width, judged)                                                       \
    if (!same(cursor, top->name) && armed && judged) {                                           \
        if (mismatches < 10) std::printf("POWER mismatch %s at %llu ps\n", #name, (unsigned long long)now); \
        mismatches++;                                                                            \
        mismatched_ports[#name]++;                                                               \
    }
        POWER_OUTPUTS(POWER_COMPARE)
#undef POWER_COMPARE
        if (armed) compared++;

        Window& current = windows[active];
        if (!current.opened && now >= current.from_ps) {
            current.opened = true;
            current.from_ps = now;
            opening_traces[active]->open((current.file + ".opening").c_str());
            opening_traces[active]->dump(now);
            opening_traces[active]->close();
            window_traces[active]->open(current.file.c_str());
        }
        if (current.opened) window_traces[active]->dump(now);
    }
    std::fclose(record);

    // The record ends at the last slot before its final window closes.
    if (active + 1 == windows.size() && windows[active].opened && now < windows[active].to_ps) {
        Window& window = windows[active];
        window_traces[active]->dump(window.to_ps);
        window_traces[active]->close();
        window.closed = true;
        std::printf("POWER window %s from %llu to %llu ps\n", window.name.c_str(),
                    (unsigned long long)window.from_ps, (unsigned long long)window.to_ps);
        active++;
    }
    if (active < windows.size() && windows[active].opened && !windows[active].closed) {
        window_traces[active]->close();
    }
    top->final();
    std::printf("POWER replay %llu slots, %llu compared, %llu mismatches\n", (unsigned long long)slots,
                (unsigned long long)compared, (unsigned long long)mismatches);
    for (const auto& port : mismatched_ports) {
        std::printf("POWER mismatched %s in %llu slots\n", port.first.c_str(), (unsigned long long)port.second);
    }
    for (const Window& window : windows) {
        if (!window.closed) std::printf("POWER window %s incomplete\n", window.name.c_str());
    }
    return mismatches || active < windows.size() ? 1 : 0;
}
