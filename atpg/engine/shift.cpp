// Sequential fault simulation of the chain test: every shift edge of the test, with the model's next
// states fed back, 64 faults a word (format of the shift file in README.rst)
#include "engine.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <unordered_map>

namespace {

struct ShiftTest {
    int cycles = -1;
    int strobeFirst = -1, strobeLast = -1;
    std::vector<int> stateNode, nextNode;         // PPI and the node of its next state
    std::vector<int> driveNode;                   // PIs and X sources (scan inputs) that the tester drives
    std::vector<std::string> driveBits;           // value at cycle e is bits[e % size]
    std::vector<int> strobeNode;                  // scan outputs
    std::vector<std::vector<int>> split;          // per fault: states whose start values are enumerated
};

const int MAX_SPLIT = 5;

bool readShift(const std::string& path, const Model& m, ShiftTest& t, std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = path + ": cannot open";
        return false;
    }
    std::string line;
    long long number = 0;
    bool header = false;
    std::vector<uint8_t> seen(m.nodeCount, 0);
    std::unordered_map<std::string, int> faultIndex;
    auto node = [&](std::istringstream& words, int& n) {
        long long v;
        if (!(words >> v) || v < 0 || v >= m.nodeCount)
            return false;
        n = static_cast<int>(v);
        return true;
    };
    while (std::getline(file, line)) {
        number++;
        std::istringstream words(line);
        std::string key;
        if (!(words >> key) || key[0] == '#')
            continue;
        auto fail = [&](const std::string& why) {
            error = path + ":" + std::to_string(number) + ": " + why;
            return false;
        };
        if (!header) {
            std::string version;
            if (key != "rre-atpg-shift" || !(words >> version) || version != "1")
                return fail("expected header 'rre-atpg-shift 1'");
            header = true;
            continue;
        }
        std::string rest;
        if (key == "cycles") {
            if (!(words >> t.cycles) || t.cycles < 1)
                return fail("cycles takes a positive count");
        } else if (key == "strobe") {
            if (!(words >> t.strobeFirst >> t.strobeLast) || t.strobeFirst < 0 || t.strobeLast < t.strobeFirst)
                return fail("strobe takes FIRST LAST edges");
        } else if (key == "state") {
            int s, n;
            if (!node(words, s) || !node(words, n) || m.kind[s] != PPI)
                return fail("state takes a PPI node and its next-state node");
            if (seen[s]++)
                return fail("state node given twice");
            t.stateNode.push_back(s);
            t.nextNode.push_back(n);
        } else if (key == "drive") {
            int n;
            std::string bits;
            if (!node(words, n) || !(words >> bits) || bits.find_first_not_of("01X") != std::string::npos)
                return fail("drive takes a node and a string of 0, 1 and X");
            if (m.kind[n] != PI && m.kind[n] != XSRC)
                return fail("drive names a node that is no PI or X source");
            if (seen[n]++)
                return fail("drive node given twice");
            t.driveNode.push_back(n);
            t.driveBits.push_back(bits);
        } else if (key == "split") {
            std::string id;
            if (!(words >> id))
                return fail("split takes a fault and its states");
            if (faultIndex.empty())
                for (size_t k = 0; k < m.faultId.size(); k++)
                    faultIndex[m.faultId[k]] = static_cast<int>(k);
            auto found = faultIndex.find(id);
            if (found == faultIndex.end())
                return fail("split names no fault of the model");
            int f = found->second;
            if (t.split.size() < m.faultId.size())
                t.split.resize(m.faultId.size());
            if (!t.split[f].empty())
                return fail("split of a fault given twice");
            int n;
            while (node(words, n)) {
                if (m.kind[n] != PPI)
                    return fail("split names a node that is no PPI");
                t.split[f].push_back(n);
            }
            if (!words.eof())
                return fail("split takes node numbers");
            if (t.split[f].empty() || t.split[f].size() > MAX_SPLIT)
                return fail("split takes 1 to " + std::to_string(MAX_SPLIT) + " states");
        } else if (key == "observe") {
            int n;
            if (!node(words, n))
                return fail("observe takes a node");
            t.strobeNode.push_back(n);
        } else
            return fail("cannot read '" + line.substr(0, 60) + "'");
        if (words >> rest)
            return fail("extra words");
    }
    if (!header)
        return (error = path + ": empty"), false;
    t.split.resize(m.faultId.size());
    if (t.cycles < 0 || t.strobeFirst < 0 || t.strobeLast >= t.cycles || t.strobeNode.empty())
        return (error = path + ": needs cycles, a strobe window inside them and observe lines"), false;
    for (int n = 0; n < m.nodeCount; n++)
        if (m.kind[n] == PPI && !seen[n])
            return (error = path + ": PPI node " + std::to_string(n) + " has no state line"), false;
    return true;
}

Word constantWord(char c)
{
    return c == '1' ? Word{~0ull, 0} : c == '0' ? Word{0, ~0ull} : Word{0, 0};
}

// A lane is one fault with one assignment of the start values of its split states; every other state
// starts X. A fault is shown where each of its lanes shows it, since every start state of the real chain
// falls under one lane.
struct Lane {
    int fault;
    uint32_t assignment;
};

// One batch of up to 64 lanes. Returns per lane the first strobed edge that differs from the good
// machine, or -1.
class ShiftBatch {
public:
    ShiftBatch(const Model& m, const ShiftTest& t)
        : model(m), test(t), value(m.nodeCount), slot(m.nodeCount, -1), driveIndex(m.nodeCount, -1),
          stateIndex(m.nodeCount, -1)
    {
        for (size_t k = 0; k < test.driveNode.size(); k++)
            driveIndex[test.driveNode[k]] = static_cast<int>(k);
        for (size_t k = 0; k < test.stateNode.size(); k++)
            stateIndex[test.stateNode[k]] = static_cast<int>(k);
    }

    // good: the good machine's strobes, [cycle][observe], written when lanes is empty
    void run(const std::vector<Lane>& lanes, std::vector<std::vector<Word>>& good, std::vector<int>& first)
    {
        const Model& m = model;
        std::vector<Word> masks;  // per forced node: one = lanes stuck at 1, zero = lanes stuck at 0
        std::vector<int> forced;
        std::vector<Word> state(test.stateNode.size(), Word{0, 0});
        for (size_t b = 0; b < lanes.size(); b++) {
            int f = lanes[b].fault;
            int n = m.faultNode[f];
            if (slot[n] < 0) {
                slot[n] = static_cast<int>(masks.size());
                masks.push_back({0, 0});
                forced.push_back(n);
            }
            uint64_t bit = 1ull << b;
            (m.faultValue[f] ? masks[slot[n]].one : masks[slot[n]].zero) |= bit;
            const std::vector<int>& split = test.split[f];
            for (size_t k = 0; k < split.size(); k++) {
                Word& w = state[stateIndex[split[k]]];
                (lanes[b].assignment >> k & 1 ? w.one : w.zero) |= bit;
            }
        }
        uint64_t live = lanes.empty() ? 1ull : (lanes.size() >= 64 ? ~0ull : (1ull << lanes.size()) - 1);
        first.assign(lanes.size(), -1);
        uint64_t detected = 0;

        auto get = [&](int f) { return value[f]; };
        if (lanes.empty())
            good.assign(test.cycles, std::vector<Word>(test.strobeNode.size()));

        for (int cycle = 0; cycle < test.cycles; cycle++) {
            for (int n = 0; n < m.nodeCount; n++) {
                switch (m.kind[n]) {
                case PI:
                case XSRC: {
                    int k = driveIndex[n];
                    if (k < 0) {
                        value[n] = {0, 0};
                    } else {
                        const std::string& bits = test.driveBits[k];
                        value[n] = constantWord(bits[cycle % bits.size()]);
                    }
                    break;
                }
                case PPI:
                    value[n] = state[stateIndex[n]];
                    break;
                case TIE0:
                    value[n] = {0, ~0ull};
                    break;
                case TIE1:
                    value[n] = {~0ull, 0};
                    break;
                default:
                    value[n] = evaluate<uint64_t>(m.kind[n], m.fanins(n), m.faninCount(n), get);
                }
                int s = slot[n];
                if (s >= 0) {
                    Word mk = masks[s];
                    uint64_t any = mk.one | mk.zero;
                    value[n] = {(value[n].one & ~any) | mk.one, (value[n].zero & ~any) | mk.zero};
                }
            }
            // the scan outputs before this edge
            if (cycle >= test.strobeFirst && cycle <= test.strobeLast) {
                for (size_t k = 0; k < test.strobeNode.size(); k++) {
                    Word v = value[test.strobeNode[k]];
                    if (lanes.empty()) {
                        good[cycle][k] = v;
                        continue;
                    }
                    const Word& g = good[cycle][k];
                    uint64_t g1 = g.one & 1 ? ~0ull : 0, g0 = g.zero & 1 ? ~0ull : 0;
                    uint64_t differs = ((g1 & v.zero) | (g0 & v.one)) & live & ~detected;
                    while (differs) {
                        int b = __builtin_ctzll(differs);
                        first[b] = cycle;
                        differs &= differs - 1;
                        detected |= 1ull << b;
                    }
                }
                if (!lanes.empty() && (detected & live) == live)
                    break;
            }
            for (size_t k = 0; k < test.stateNode.size(); k++)
                state[k] = value[test.nextNode[k]];
        }
        for (int n : forced)
            slot[n] = -1;
    }

private:
    const Model& model;
    const ShiftTest& test;
    std::vector<Word> value;
    std::vector<int> slot, driveIndex, stateIndex;
};

}  // namespace

int runShift(const Model& model, const std::string& shiftPath, const std::string& dir, int threads)
{
    ShiftTest test;
    std::string error;
    if (!readShift(shiftPath, model, test, error)) {
        std::fprintf(stderr, "atpg-engine: %s\n", error.c_str());
        return 2;
    }
    // the good machine alone
    std::vector<std::vector<Word>> good;
    {
        ShiftBatch batch(model, test);
        std::vector<int> none;
        batch.run({}, good, none);
    }
    // lanes in fault order, a fault's lanes never split across batches
    int faults = static_cast<int>(model.faultNode.size());
    std::vector<std::vector<Lane>> batches(1);
    long long laneCount = 0;
    for (int f = 0; f < faults; f++) {
        uint32_t count = 1u << test.split[f].size();
        if (batches.back().size() + count > 64)
            batches.emplace_back();
        for (uint32_t a = 0; a < count; a++)
            batches.back().push_back({f, a});
        laneCount += count;
    }
    std::vector<int> first(faults, -1), lanesShown(faults, 0);
    std::vector<std::unique_ptr<ShiftBatch>> workers;
    for (int t = 0; t < threads; t++)
        workers.emplace_back(new ShiftBatch(model, test));
    std::vector<std::vector<int>> found(batches.size());
    parallelFor(threads, static_cast<int>(batches.size()), 1, [&](int thread, int b) {
        std::vector<std::vector<Word>> strobes = good;
        workers[thread]->run(batches[b], strobes, found[b]);
    });
    for (size_t b = 0; b < batches.size(); b++)
        for (size_t k = 0; k < batches[b].size(); k++) {
            int f = batches[b][k].fault;
            if (found[b][k] >= 0) {
                lanesShown[f]++;
                first[f] = std::max(first[f], found[b][k]);
            }
        }

    std::ofstream out(dir + "/shift.txt", std::ios::binary);
    out << "rre-atpg-shift-result 1\n";
    for (size_t k = 0; k < test.strobeNode.size(); k++) {
        std::string stream;
        for (int cycle = test.strobeFirst; cycle <= test.strobeLast; cycle++) {
            const Word& g = good[cycle][k];
            stream += g.one & 1 ? '1' : g.zero & 1 ? '0' : 'X';
        }
        out << "good " << test.strobeNode[k] << ' ' << stream << '\n';
    }
    long long shown = 0;
    for (int f = 0; f < faults; f++) {
        bool all = lanesShown[f] == (1 << test.split[f].size());
        out << model.faultId[f] << ' ' << (all ? "DI " + std::to_string(first[f]) : std::string("ND -")) << '\n';
        shown += all;
    }
    out.flush();
    if (!out) {
        std::fprintf(stderr, "atpg-engine: cannot write %s/shift.txt\n", dir.c_str());
        return 2;
    }
    std::printf("shift: %d cycles, %d faults in %lld lanes of %zu batches, %lld shown at the scan outputs\n",
                test.cycles, faults, laneCount, batches.size(), shown);
    return 0;
}
