// Stuck-at test generator engine (formats and options in README.rst)
#include "engine.hpp"

#include <algorithm>
#include <chrono>
#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

namespace {

enum Status : uint8_t { ND, DT, UT, UR, AB };
const char* const statusNames[] = {"ND", "DT", "UT", "UR", "AB"};

struct Options {
    std::string model, out, simulate, shift;
    int threads = 1;
    uint64_t seed = 1;
    int backtracks = -1;
    double randomShare = 0.05;
    int randomBatches = 1000;
    int round = 32;
    int compactFaults = 512;
    int compactBacktracks = 4;
    long long satConflicts = 3000;
    long long satNodes = 50000;
    bool randomOnly = false;
    bool reverse = true;
};

struct FaultState {
    Status status = ND;
    bool targeted = false;
    bool freeAborted = false;
    long long pattern = -1;
};

using Pattern = std::vector<uint8_t>;

double seconds(std::chrono::steady_clock::time_point since)
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - since).count();
}

[[noreturn]] void usage(const std::string& message)
{
    std::fprintf(stderr, "atpg-engine: %s\n", message.c_str());
    std::fprintf(stderr,
                 "usage: atpg-engine --model FILE --out DIR --backtracks N [--seed S] [--threads N]\n"
                 "                   [--random-share F] [--random-batches N] [--round N]\n"
                 "                   [--compact-faults N] [--compact-backtracks N] [--sat-conflicts N]\n"
                 "                   [--sat-nodes N] [--random-only] [--no-reverse]\n"
                 "       atpg-engine --model FILE --out DIR --simulate PATTERNS [--threads N]\n"
                 "       atpg-engine --model FILE --out DIR --shift TEST [--threads N]\n");
    std::exit(1);
}

bool parseNumber(const char* text, long long& value, long long low, long long high)
{
    char* end = nullptr;
    errno = 0;
    long long v = std::strtoll(text, &end, 10);
    if (errno || end == text || *end || v < low || v > high)
        return false;
    value = v;
    return true;
}

Options parseOptions(int argc, char** argv)
{
    Options o;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc)
                usage(a + " needs a value");
            return argv[++i];
        };
        long long n = 0;
        if (a == "--model")
            o.model = value();
        else if (a == "--out")
            o.out = value();
        else if (a == "--simulate")
            o.simulate = value();
        else if (a == "--shift")
            o.shift = value();
        else if (a == "--threads") {
            if (!parseNumber(value(), n, 1, 256))
                usage("--threads takes 1 to 256");
            o.threads = static_cast<int>(n);
        } else if (a == "--seed") {
            if (!parseNumber(value(), n, 0, (1ll << 62)))
                usage("--seed takes a non-negative integer");
            o.seed = static_cast<uint64_t>(n);
        } else if (a == "--backtracks") {
            if (!parseNumber(value(), n, 0, 100000000))
                usage("--backtracks takes a non-negative integer");
            o.backtracks = static_cast<int>(n);
        } else if (a == "--random-share") {
            const char* text = value();
            char* end = nullptr;
            o.randomShare = std::strtod(text, &end);
            if (end == text || *end || !(o.randomShare >= 0 && o.randomShare <= 1))
                usage("--random-share takes a fraction from 0 to 1");
        } else if (a == "--random-batches") {
            if (!parseNumber(value(), n, 0, 10000000))
                usage("--random-batches takes a non-negative integer");
            o.randomBatches = static_cast<int>(n);
        } else if (a == "--round") {
            if (!parseNumber(value(), n, 1, 100000))
                usage("--round takes a positive integer");
            o.round = static_cast<int>(n);
        } else if (a == "--compact-faults") {
            if (!parseNumber(value(), n, 0, 100000))
                usage("--compact-faults takes a non-negative integer");
            o.compactFaults = static_cast<int>(n);
        } else if (a == "--compact-backtracks") {
            if (!parseNumber(value(), n, 0, 100000000))
                usage("--compact-backtracks takes a non-negative integer");
            o.compactBacktracks = static_cast<int>(n);
        } else if (a == "--sat-conflicts") {
            if (!parseNumber(value(), n, 0, 1000000000))
                usage("--sat-conflicts takes a non-negative integer");
            o.satConflicts = n;
        } else if (a == "--sat-nodes") {
            if (!parseNumber(value(), n, 1, 1000000000))
                usage("--sat-nodes takes a positive integer");
            o.satNodes = n;
        } else if (a == "--random-only")
            o.randomOnly = true;
        else if (a == "--no-reverse")
            o.reverse = false;
        else
            usage("unknown option " + a);
    }
    if (o.model.empty() || o.out.empty())
        usage("--model and --out are required");
    if (!o.simulate.empty() && !o.shift.empty())
        usage("--simulate and --shift exclude each other");
    if (o.simulate.empty() && o.shift.empty() && o.backtracks < 0)
        usage("--backtracks is required");
    return o;
}

// 64 patterns into input words; with reversed set, bit b holds pattern begin + count - 1 - b
std::vector<Word> pack(const Model& m, const std::vector<Pattern>& patterns, size_t begin, int count, bool reversed)
{
    std::vector<Word> words(m.inputs.size(), Word{0, 0});
    for (int b = 0; b < count; b++) {
        const Pattern& p = patterns[reversed ? begin + count - 1 - b : begin + b];
        uint64_t bit = 1ull << b;
        for (size_t k = 0; k < words.size(); k++) {
            if (p[k] == 1)
                words[k].one |= bit;
            else if (p[k] == 0)
                words[k].zero |= bit;
        }
    }
    return words;
}

uint64_t validMask(int count) { return count >= 64 ? ~0ull : (1ull << count) - 1; }

int lowestBit(uint64_t x) { return __builtin_ctzll(x); }

class Engine {
public:
    Engine(const Model& m, const Options& o) : model(m), options(o), state(m.faultNode.size())
    {
        for (int t = 0; t < o.threads; t++)
            simulators.emplace_back(m);
    }

    const Model& model;
    const Options& options;
    std::vector<FaultState> state;
    std::vector<Pattern> patterns;
    std::vector<FaultSimulator> simulators;
    std::vector<std::string> goodLines;
    long long randomBatches = 0, randomKept = 0, deterministicPatterns = 0, rounds = 0;
    long long cubes = 0, cubesTaken = 0, inconsistencies = 0, decisions = 0, backtracks = 0;
    long long finalBeforeReverse = 0;
    long long satRuns = 0, satFound = 0, satExhausted = 0, satAborted = 0;
    double timeRandom = 0, timeDeterministic = 0, timeReverse = 0, timeFinal = 0;

    // fault simulation of a fault list against one batch, in parallel
    std::vector<uint64_t> simulate(const std::vector<int>& faults, const std::vector<Word>& good, uint64_t valid)
    {
        std::vector<uint64_t> seen(faults.size(), 0);
        parallelFor(options.threads, static_cast<int>(faults.size()), 128, [&](int thread, int i) {
            int f = faults[i];
            seen[i] = simulators[thread].run(model.faultNode[f], model.faultValue[f], good, valid);
        });
        return seen;
    }

    void randomPhase()
    {
        auto start = std::chrono::steady_clock::now();
        Random random(options.seed);
        std::vector<int> remaining(state.size());
        for (size_t f = 0; f < state.size(); f++)
            remaining[f] = static_cast<int>(f);
        std::vector<Word> words(model.inputs.size()), good;

        for (int batch = 0; batch < options.randomBatches && !remaining.empty(); batch++) {
            for (size_t k = 0; k < words.size(); k++) {
                uint64_t r = random.next();
                int held = model.constraint[model.inputs[k]];
                words[k] = held < 0 ? Word{r, ~r} : held ? Word{~0ull, 0} : Word{0, ~0ull};
            }
            simulateGood(model, words, good);
            std::vector<uint64_t> seen = simulate(remaining, good, ~0ull);
            randomBatches++;

            uint64_t keep = 0;
            for (uint64_t s : seen)
                keep |= s;
            long long index[64];
            for (int b = 0; b < 64; b++) {
                if (!(keep >> b & 1))
                    continue;
                Pattern p(words.size());
                for (size_t k = 0; k < words.size(); k++)
                    p[k] = static_cast<uint8_t>(words[k].one >> b & 1);
                index[b] = static_cast<long long>(patterns.size());
                patterns.push_back(std::move(p));
                randomKept++;
            }

            std::vector<int> next;
            long long detected = 0;
            for (size_t i = 0; i < remaining.size(); i++) {
                if (seen[i]) {
                    state[remaining[i]].status = DT;
                    state[remaining[i]].pattern = index[lowestBit(seen[i])];
                    detected++;
                } else {
                    next.push_back(remaining[i]);
                }
            }
            double share = static_cast<double>(detected) / static_cast<double>(remaining.size());
            remaining.swap(next);
            if (share < options.randomShare)
                break;
        }
        timeRandom = seconds(start);
    }

    void deterministicPhase()
    {
        auto start = std::chrono::steady_clock::now();
        std::vector<Podem> engines;
        SatBase satBase(model);
        std::vector<SatTarget> solvers;
        for (int t = 0; t < options.threads; t++) {
            engines.emplace_back(model);
            solvers.emplace_back(model, satBase);
        }

        struct Result {
            SearchResult constrained = ABORTED, free = ABORTED;
            int sat[2] = {-1, -1};
            std::vector<Assignment> cube;
            std::vector<int> taken;
        };

        size_t cursor = 0;
        for (;;) {
            std::vector<int> targets;
            while (cursor < state.size() && static_cast<int>(targets.size()) < options.round) {
                if (state[cursor].status == ND && !state[cursor].targeted)
                    targets.push_back(static_cast<int>(cursor));
                cursor++;
            }
            if (targets.empty())
                break;
            rounds++;

            // Each target draws its own compaction candidates (every n-th of the faults after the round).
            std::vector<int> pool;
            size_t limit = targets.size() * static_cast<size_t>(options.compactFaults);
            for (size_t f = cursor; f < state.size() && pool.size() < limit; f++)
                if (state[f].status == ND && !state[f].targeted)
                    pool.push_back(static_cast<int>(f));

            std::vector<Result> results(targets.size());
            parallelFor(options.threads, static_cast<int>(targets.size()), 1, [&](int thread, int j) {
                Podem& podem = engines[thread];
                int f = targets[j];
                Result& r = results[j];
                SatTarget& solver = solvers[thread];
                bool sat = options.satConflicts > 0;
                int node = model.faultNode[f], value = model.faultValue[f];
                r.constrained = podem.target(node, value, options.backtracks, r.cube);
                if (r.constrained == ABORTED && sat) {
                    r.constrained = solver.run(node, value, false, options.satConflicts, options.satNodes, r.cube);
                    r.sat[0] = r.constrained;
                    if (r.constrained == FOUND)
                        podem.minimise(node, value, r.cube);
                }
                if (r.constrained == FOUND) {
                    std::vector<int> candidates;
                    for (size_t k = j; k < pool.size(); k += targets.size())
                        candidates.push_back(pool[k]);
                    r.taken = podem.extend(r.cube, candidates, options.compactBacktracks);
                } else if (r.constrained == EXHAUSTED) {
                    r.free = podem.targetFree(node, value, options.backtracks);
                    if (r.free == ABORTED && sat) {
                        std::vector<Assignment> unused;
                        r.free = solver.run(node, value, true, options.satConflicts, options.satNodes, unused);
                        r.sat[1] = r.free;
                    }
                }
            });
            for (auto& podem : engines) {
                decisions += podem.decisions;
                backtracks += podem.backtrackCount;
                podem.decisions = podem.backtrackCount = 0;
            }

            // statuses and static merge of compatible cubes, in target order
            std::vector<Pattern> merged;
            for (size_t j = 0; j < targets.size(); j++) {
                FaultState& s = state[targets[j]];
                Result& r = results[j];
                s.targeted = true;
                for (int mode = 0; mode < 2; mode++) {
                    if (r.sat[mode] < 0)
                        continue;
                    satRuns++;
                    satFound += r.sat[mode] == FOUND;
                    satExhausted += r.sat[mode] == EXHAUSTED;
                    satAborted += r.sat[mode] == ABORTED;
                }
                if (r.constrained == ABORTED) {
                    s.status = AB;
                    continue;
                }
                if (r.constrained == EXHAUSTED) {
                    s.status = r.free == EXHAUSTED ? UR : UT;
                    s.freeAborted = r.free == ABORTED;
                    continue;
                }
                cubes++;
                cubesTaken += static_cast<long long>(r.taken.size());
                bool placed = false;
                for (auto& p : merged) {
                    bool fits = true;
                    for (auto& a : r.cube) {
                        uint8_t v = p[model.inputIndex[a.node]];
                        if (v != 2 && v != a.value) {
                            fits = false;
                            break;
                        }
                    }
                    if (fits) {
                        for (auto& a : r.cube)
                            p[model.inputIndex[a.node]] = a.value;
                        placed = true;
                        break;
                    }
                }
                if (!placed) {
                    Pattern p(model.inputs.size(), 2);
                    for (size_t k = 0; k < p.size(); k++)
                        if (model.constraint[model.inputs[k]] >= 0)
                            p[k] = static_cast<uint8_t>(model.constraint[model.inputs[k]]);
                    for (auto& a : r.cube)
                        p[model.inputIndex[a.node]] = a.value;
                    merged.push_back(std::move(p));
                }
            }

            // random fill
            Random fill(options.seed ^ (0x632be59bd9b4e019ull * static_cast<uint64_t>(rounds)));
            for (auto& p : merged) {
                uint64_t bits = 0;
                int left = 0;
                for (auto& v : p) {
                    if (v != 2)
                        continue;
                    if (left == 0) {
                        bits = fill.next();
                        left = 64;
                    }
                    v = static_cast<uint8_t>(bits & 1);
                    bits >>= 1;
                    left--;
                }
            }

            // fault simulation of the new patterns
            size_t first = patterns.size();
            for (auto& p : merged)
                patterns.push_back(std::move(p));
            deterministicPatterns += static_cast<long long>(patterns.size() - first);
            std::vector<int> open;
            for (size_t f = 0; f < state.size(); f++)
                if (state[f].status == ND || state[f].status == AB)
                    open.push_back(static_cast<int>(f));
            std::vector<Word> good;
            for (size_t begin = first; begin < patterns.size() && !open.empty(); begin += 64) {
                int count = static_cast<int>(std::min<size_t>(64, patterns.size() - begin));
                simulateGood(model, pack(model, patterns, begin, count, false), good);
                std::vector<uint64_t> seen = simulate(open, good, validMask(count));
                std::vector<int> next;
                for (size_t i = 0; i < open.size(); i++) {
                    if (seen[i]) {
                        state[open[i]].status = DT;
                        state[open[i]].pattern = static_cast<long long>(begin) + lowestBit(seen[i]);
                    } else {
                        next.push_back(open[i]);
                    }
                }
                open.swap(next);
            }

            // every fault that a cube was built for must now be detected
            for (size_t j = 0; j < targets.size(); j++) {
                if (results[j].constrained != FOUND)
                    continue;
                std::vector<int> check = results[j].taken;
                check.push_back(targets[j]);
                for (int f : check)
                    if (state[f].status != DT) {
                        std::fprintf(stderr, "atpg-engine: fault %s has a test cube but its pattern misses it\n",
                                     model.faultId[f].c_str());
                        inconsistencies++;
                    }
            }
        }
        timeDeterministic = seconds(start);
    }

    // Reverse-order simulation keeps the patterns that are the last to detect some fault, then a
    // forward simulation gives the first detecting pattern and the good values.
    void finalPhase()
    {
        auto start = std::chrono::steady_clock::now();
        std::vector<Word> good;
        std::vector<FaultState> before = state;
        finalBeforeReverse = static_cast<long long>(patterns.size());

        if (options.reverse && !patterns.empty()) {
            std::vector<uint8_t> essential(patterns.size(), 0);
            std::vector<int> open(state.size());
            for (size_t f = 0; f < state.size(); f++)
                open[f] = static_cast<int>(f);
            for (size_t high = patterns.size(); high > 0 && !open.empty();) {
                size_t low = high >= 64 ? high - 64 : 0;
                int count = static_cast<int>(high - low);
                simulateGood(model, pack(model, patterns, low, count, true), good);
                std::vector<uint64_t> seen = simulate(open, good, validMask(count));
                std::vector<int> next;
                for (size_t i = 0; i < open.size(); i++) {
                    if (seen[i])
                        essential[high - 1 - lowestBit(seen[i])] = 1;
                    else
                        next.push_back(open[i]);
                }
                open.swap(next);
                high = low;
            }
            std::vector<Pattern> kept;
            for (size_t p = 0; p < patterns.size(); p++)
                if (essential[p])
                    kept.push_back(std::move(patterns[p]));
            patterns.swap(kept);
        }
        timeReverse = seconds(start);

        start = std::chrono::steady_clock::now();
        std::vector<int> open(state.size());
        for (size_t f = 0; f < state.size(); f++) {
            open[f] = static_cast<int>(f);
            state[f].pattern = -1;
        }
        std::vector<uint8_t> detected(state.size(), 0);
        goodLines.clear();
        for (size_t begin = 0; begin < patterns.size(); begin += 64) {
            int count = static_cast<int>(std::min<size_t>(64, patterns.size() - begin));
            simulateGood(model, pack(model, patterns, begin, count, false), good);
            for (int b = 0; b < count; b++) {
                std::string line(model.observes.size(), 'X');
                for (size_t j = 0; j < model.observes.size(); j++) {
                    const Word& w = good[model.observes[j]];
                    if (w.one >> b & 1)
                        line[j] = '1';
                    else if (w.zero >> b & 1)
                        line[j] = '0';
                }
                goodLines.push_back(std::move(line));
            }
            if (open.empty())
                continue;
            std::vector<uint64_t> seen = simulate(open, good, validMask(count));
            std::vector<int> next;
            for (size_t i = 0; i < open.size(); i++) {
                if (seen[i]) {
                    detected[open[i]] = 1;
                    state[open[i]].pattern = static_cast<long long>(begin) + lowestBit(seen[i]);
                } else {
                    next.push_back(open[i]);
                }
            }
            open.swap(next);
        }

        for (size_t f = 0; f < state.size(); f++) {
            Status was = before[f].status;
            if (detected[f]) {
                if (was == UT || was == UR) {
                    std::fprintf(stderr, "atpg-engine: fault %s proved untestable but detected by pattern %lld\n",
                                 model.faultId[f].c_str(), state[f].pattern);
                    inconsistencies++;
                }
                state[f].status = DT;
            } else if (was == DT) {
                std::fprintf(stderr, "atpg-engine: fault %s lost its detection in the final simulation\n",
                             model.faultId[f].c_str());
                inconsistencies++;
                state[f].status = ND;
            }
        }
        timeFinal = seconds(start);
    }
};

bool writePatterns(const std::string& path, const Model& m, const std::vector<Pattern>& patterns,
                   const std::vector<std::string>& goodLines)
{
    std::ofstream out(path, std::ios::binary);
    if (!out)
        return false;
    out << "rre-atpg-patterns 1\n";
    out << "inputs " << m.inputs.size();
    for (int n : m.inputs)
        out << ' ' << n;
    out << "\nobserves " << m.observes.size();
    for (int n : m.observes)
        out << ' ' << n;
    out << '\n';
    std::string line;
    for (size_t p = 0; p < patterns.size(); p++) {
        line.assign(patterns[p].size(), '0');
        for (size_t k = 0; k < line.size(); k++)
            line[k] = "01X"[patterns[p][k]];
        out << "pattern " << p << ' ' << line << '\n';
        out << "good " << p << ' ' << goodLines[p] << '\n';
    }
    out.flush();
    return static_cast<bool>(out);
}

bool writeFaults(const std::string& path, const Model& m, const std::vector<FaultState>& state)
{
    std::ofstream out(path, std::ios::binary);
    if (!out)
        return false;
    out << "rre-atpg-faults 1\n";
    for (size_t f = 0; f < state.size(); f++) {
        const FaultState& s = state[f];
        out << m.faultId[f] << ' ' << statusNames[s.status] << ' ';
        if (s.status == DT)
            out << s.pattern;
        else if (s.status == UT)
            out << (s.freeAborted ? "free-aborted" : "free-detected");
        else
            out << '-';
        out << '\n';
    }
    out.flush();
    return static_cast<bool>(out);
}

bool readPatterns(const std::string& path, const Model& m, std::vector<Pattern>& patterns, std::string& error)
{
    std::ifstream in(path);
    if (!in) {
        error = path + ": cannot open";
        return false;
    }
    std::string line;
    long long lineNumber = 0;
    auto fail = [&](const std::string& message) {
        error = path + ":" + std::to_string(lineNumber) + ": " + message;
        return false;
    };
    bool header = false, inputs = false;
    while (std::getline(in, line)) {
        lineNumber++;
        if (!line.empty() && line.back() == '\r')
            line.pop_back();
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream words(line);
        std::string record;
        words >> record;
        if (!header) {
            std::string version;
            words >> version;
            if (record != "rre-atpg-patterns" || version != "1")
                return fail("expected header 'rre-atpg-patterns 1'");
            header = true;
            continue;
        }
        if (record == "inputs") {
            size_t count = 0;
            if (!(words >> count) || count != m.inputs.size())
                return fail("input count differs from the model");
            for (size_t k = 0; k < count; k++) {
                long long n = -1;
                if (!(words >> n) || n != m.inputs[k])
                    return fail("input list differs from the model at position " + std::to_string(k));
            }
            inputs = true;
        } else if (record == "observes" || record == "good") {
            continue;
        } else if (record == "pattern") {
            long long index = -1;
            std::string values, rest;
            if (!inputs)
                return fail("pattern before the inputs record");
            if (!(words >> index >> values) || (words >> rest) || index != static_cast<long long>(patterns.size()))
                return fail("malformed pattern record or index out of order");
            if (values.size() != m.inputs.size())
                return fail("pattern has " + std::to_string(values.size()) + " values, the model " +
                            std::to_string(m.inputs.size()) + " inputs");
            Pattern p(values.size());
            for (size_t k = 0; k < values.size(); k++) {
                char c = values[k];
                if (c != '0' && c != '1' && c != 'X')
                    return fail(std::string("bad value '") + c + "'");
                p[k] = static_cast<uint8_t>(c == 'X' ? 2 : c - '0');
                int held = m.constraint[m.inputs[k]];
                if (held >= 0 && p[k] != held)
                    return fail("constrained input " + std::to_string(m.inputs[k]) + " does not hold its value");
            }
            patterns.push_back(std::move(p));
        } else {
            return fail("unknown record '" + record + "'");
        }
    }
    if (!header)
        return fail("empty file, no header");
    return true;
}

}

int main(int argc, char** argv)
{
    Options options = parseOptions(argc, argv);
    auto start = std::chrono::steady_clock::now();

    Model model;
    std::string error;
    if (!readModel(options.model, model, error)) {
        std::fprintf(stderr, "atpg-engine: %s\n", error.c_str());
        return 2;
    }
    double timeRead = seconds(start);
    if (!options.shift.empty())
        return runShift(model, options.shift, options.out, options.threads);

    // simulate mode keeps every pattern of the file
    Options effective = options;
    if (!options.simulate.empty())
        effective.reverse = false;
    Engine engine(model, effective);
    if (!options.simulate.empty()) {
        if (!readPatterns(options.simulate, model, engine.patterns, error)) {
            std::fprintf(stderr, "atpg-engine: %s\n", error.c_str());
            return 2;
        }
        engine.finalPhase();
    } else {
        engine.randomPhase();
        if (!options.randomOnly)
            engine.deterministicPhase();
        engine.finalPhase();
    }

    auto writeStart = std::chrono::steady_clock::now();
    std::string dir = options.out;
    if (!writePatterns(dir + "/patterns.txt", model, engine.patterns, engine.goodLines) ||
        !writeFaults(dir + "/faults.txt", model, engine.state)) {
        std::fprintf(stderr, "atpg-engine: cannot write to %s\n", dir.c_str());
        return 2;
    }
    double timeWrite = seconds(writeStart);

    // summary
    long long counts[5] = {0, 0, 0, 0, 0}, freeAborted = 0;
    for (auto& s : engine.state) {
        counts[s.status]++;
        if (s.status == UT && s.freeAborted)
            freeAborted++;
    }
    long long inputsFree = 0, constrained = 0, sources[KIND_COUNT] = {};
    for (int n = 0; n < model.nodeCount; n++) {
        sources[model.kind[n]]++;
        if (model.kind[n] == PI && model.constraint[n] >= 0)
            constrained++;
    }
    inputsFree = static_cast<long long>(model.inputs.size()) - constrained;
    long long faults = static_cast<long long>(engine.state.size());
    double coverage = faults ? 100.0 * static_cast<double>(counts[DT]) / static_cast<double>(faults) : 0.0;
    double testable = static_cast<double>(faults - counts[UT] - counts[UR]);
    double testCoverage = testable > 0 ? 100.0 * static_cast<double>(counts[DT]) / testable : 0.0;

    std::ofstream summary(dir + "/summary.txt", std::ios::binary);
    char buffer[256];
    auto line = [&](const char* key, const std::string& value) { summary << key << ' ' << value << '\n'; };
    auto number = [&](long long v) { return std::to_string(v); };
    auto fixed = [&](double v, int digits) {
        std::snprintf(buffer, sizeof buffer, "%.*f", digits, v);
        return std::string(buffer);
    };
    line("mode", options.simulate.empty() ? "generate" : "simulate");
    line("nodes", number(model.nodeCount));
    line("levels", number(model.maxLevel));
    line("inputs", number(static_cast<long long>(model.inputs.size())));
    line("inputs_pi", number(sources[PI]));
    line("inputs_ppi", number(sources[PPI]));
    line("inputs_constrained", number(constrained));
    line("inputs_free", number(inputsFree));
    line("x_sources", number(sources[XSRC]));
    line("observes", number(static_cast<long long>(model.observes.size())));
    line("faults", number(faults));
    for (int s = 0; s < 5; s++)
        line((std::string("faults_") + statusNames[s]).c_str(), number(counts[s]));
    line("faults_UT_free_aborted", number(freeAborted));
    line("fault_coverage", fixed(coverage, 3));
    line("test_coverage", fixed(testCoverage, 3));
    line("patterns", number(static_cast<long long>(engine.patterns.size())));
    line("patterns_random_kept", number(engine.randomKept));
    line("patterns_deterministic", number(engine.deterministicPatterns));
    line("patterns_before_reverse", number(engine.finalBeforeReverse));
    line("random_batches", number(engine.randomBatches));
    line("rounds", number(engine.rounds));
    line("cubes", number(engine.cubes));
    line("cubes_extra_faults", number(engine.cubesTaken));
    line("decisions", number(engine.decisions));
    line("backtracks", number(engine.backtracks));
    line("backtrack_limit", number(options.backtracks));
    line("sat_runs", number(engine.satRuns));
    line("sat_found", number(engine.satFound));
    line("sat_exhausted", number(engine.satExhausted));
    line("sat_aborted", number(engine.satAborted));
    line("sat_conflict_limit", number(options.satConflicts));
    line("seed", number(static_cast<long long>(options.seed)));
    line("threads", number(options.threads));
    line("inconsistencies", number(engine.inconsistencies));
    line("time_read", fixed(timeRead, 3));
    line("time_random", fixed(engine.timeRandom, 3));
    line("time_deterministic", fixed(engine.timeDeterministic, 3));
    line("time_reverse", fixed(engine.timeReverse, 3));
    line("time_final", fixed(engine.timeFinal, 3));
    line("time_write", fixed(timeWrite, 3));
    line("time_total", fixed(seconds(start), 3));
    summary.flush();
    if (!summary) {
        std::fprintf(stderr, "atpg-engine: cannot write %s/summary.txt\n", dir.c_str());
        return 2;
    }
    if (engine.inconsistencies) {
        std::fprintf(stderr, "atpg-engine: %lld inconsistencies between search and simulation\n",
                     engine.inconsistencies);
        return 3;
    }
    return 0;
}
