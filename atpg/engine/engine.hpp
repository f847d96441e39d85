// Stuck-at test generator engine: shared types
#pragma once

#include <atomic>
#include <cstdint>
#include <memory>
#include <string>
#include <thread>
#include <vector>

enum Kind : uint8_t { PI, PPI, TIE0, TIE1, XSRC, BUF, INV, AND, NAND, OR, NOR, XOR, XNOR, MUX, KIND_COUNT };

// Three-valued word: a bit set in one is a known 1, in zero a known 0, in neither an X.
template <typename T>
struct Tri {
    T one, zero;
};

using Word = Tri<uint64_t>;
using Bit = Tri<uint8_t>;

template <typename T>
inline bool operator==(const Tri<T>& a, const Tri<T>& b) { return a.one == b.one && a.zero == b.zero; }
template <typename T>
inline bool operator!=(const Tri<T>& a, const Tri<T>& b) { return !(a == b); }

template <typename T, typename Get>
inline Tri<T> evaluate(uint8_t kind, const int* fanin, int count, Get get)
{
    const T all = static_cast<T>(~T(0));
    switch (kind) {
    case BUF:
        return get(fanin[0]);
    case INV: {
        Tri<T> a = get(fanin[0]);
        return {a.zero, a.one};
    }
    case AND:
    case NAND: {
        T one = all, zero = 0;
        for (int i = 0; i < count; i++) {
            Tri<T> a = get(fanin[i]);
            one &= a.one;
            zero |= a.zero;
        }
        return kind == AND ? Tri<T>{one, zero} : Tri<T>{zero, one};
    }
    case OR:
    case NOR: {
        T one = 0, zero = all;
        for (int i = 0; i < count; i++) {
            Tri<T> a = get(fanin[i]);
            one |= a.one;
            zero &= a.zero;
        }
        return kind == OR ? Tri<T>{one, zero} : Tri<T>{zero, one};
    }
    case XOR:
    case XNOR: {
        Tri<T> r = get(fanin[0]);
        for (int i = 1; i < count; i++) {
            Tri<T> a = get(fanin[i]);
            T one = static_cast<T>((r.one & a.zero) | (r.zero & a.one));
            T zero = static_cast<T>((r.one & a.one) | (r.zero & a.zero));
            r = {one, zero};
        }
        return kind == XOR ? r : Tri<T>{r.zero, r.one};
    }
    case MUX: {
        Tri<T> s = get(fanin[0]), a = get(fanin[1]), b = get(fanin[2]);
        T one = static_cast<T>((s.zero & a.one) | (s.one & b.one) | (a.one & b.one));
        T zero = static_cast<T>((s.zero & a.zero) | (s.one & b.zero) | (a.zero & b.zero));
        return {one, zero};
    }
    default:
        return {0, 0};
    }
}

struct Model {
    int nodeCount = 0;
    std::vector<uint8_t> kind;
    std::vector<int> faninStart, fanin;
    std::vector<int> fanoutStart, fanout;
    std::vector<int> level;
    int maxLevel = 0;
    std::vector<int8_t> constraint;     // -1 free, else the held value
    std::vector<int> inputs;            // PI and PPI nodes in node order
    std::vector<int> inputIndex;        // node to position in inputs, -1 if none
    std::vector<int> observes;          // observe records in file order
    std::vector<uint8_t> observeKindPo; // 1 for po, 0 for ppo
    std::vector<uint8_t> observed;      // per node
    std::vector<std::string> faultId;
    std::vector<int> faultNode;
    std::vector<uint8_t> faultValue;
    std::vector<uint32_t> cc[2][2];     // SCOAP controllability [free][value], saturated
    std::vector<uint32_t> observability;

    bool isSource(int n) const { return kind[n] <= XSRC; }
    int faninCount(int n) const { return faninStart[n + 1] - faninStart[n]; }
    const int* fanins(int n) const { return fanin.data() + faninStart[n]; }
};

const char* kindName(int kind);
bool readModel(const std::string& path, Model& model, std::string& error);

// xoshiro256** seeded through splitmix64
struct Random {
    uint64_t state[4];
    explicit Random(uint64_t seed)
    {
        for (auto& s : state) {
            seed += 0x9e3779b97f4a7c15ull;
            uint64_t z = seed;
            z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
            z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
            s = z ^ (z >> 31);
        }
    }
    static uint64_t rotate(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }
    uint64_t next()
    {
        uint64_t result = rotate(state[1] * 5, 7) * 9;
        uint64_t t = state[1] << 17;
        state[2] ^= state[0];
        state[3] ^= state[1];
        state[1] ^= state[2];
        state[0] ^= state[3];
        state[2] ^= t;
        state[3] = rotate(state[3], 45);
        return result;
    }
};

// Work items go out through an atomic counter, so a result must depend on its item only.
template <typename Fn>
void parallelFor(int threads, int count, int chunk, Fn fn)
{
    std::atomic<int> next{0};
    auto worker = [&](int thread) {
        for (;;) {
            int begin = next.fetch_add(chunk);
            if (begin >= count)
                break;
            int end = begin + chunk < count ? begin + chunk : count;
            for (int i = begin; i < end; i++)
                fn(thread, i);
        }
    };
    if (threads <= 1 || count <= chunk) {
        worker(0);
        return;
    }
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; t++)
        pool.emplace_back(worker, t);
    worker(0);
    for (auto& th : pool)
        th.join();
}

// sequential fault simulation of the chain test (shift.cpp); writes DIR/shift.txt
int runShift(const Model& model, const std::string& shiftPath, const std::string& dir, int threads);

// good machine, 64 patterns a word
void simulateGood(const Model& model, const std::vector<Word>& inputWords, std::vector<Word>& good);

class FaultSimulator {
public:
    explicit FaultSimulator(const Model& model);
    // Returns the lowest pattern bit in which the fault is seen at an observe point, or 0.
    uint64_t run(int site, int stuck, const std::vector<Word>& good, uint64_t valid);

private:
    const Model& model;
    std::vector<Word> faulty;
    std::vector<uint32_t> mark, queued;
    uint32_t stamp = 0;
    std::vector<std::vector<int>> buckets;
};

enum SearchResult { FOUND, EXHAUSTED, ABORTED };

struct Assignment {
    int node;
    uint8_t value;
};

class Podem {
public:
    explicit Podem(const Model& model);

    // State on entry and exit of every call below is the constrained base (no fault, no assignment).
    SearchResult target(int site, int stuck, int backtracks, std::vector<Assignment>& cube);
    SearchResult targetFree(int site, int stuck, int backtracks);
    // Extends the cube with further faults; returns the faults that it took.
    std::vector<int> extend(std::vector<Assignment>& cube, const std::vector<int>& candidates, int backtracks);
    void minimise(int site, int stuck, std::vector<Assignment>& cube);

    long long decisions = 0, backtrackCount = 0;

private:
    const Model& model;
    std::vector<Bit> good, bad;
    struct Entry {
        int node;
        Bit good, bad;
    };
    std::vector<Entry> trail;
    std::vector<uint8_t> queuedFlag;
    std::vector<int> heap;
    int site = -1;
    uint8_t stuck = 0;
    bool freeMode = false;
    int observedD = 0;

    std::vector<uint32_t> knowStamp[2];
    std::vector<uint8_t> knowState[2];
    std::vector<int> knowNext[2];
    std::vector<int> knowStack;
    uint32_t epoch = 0;
    std::vector<uint32_t> visitStamp;
    std::vector<std::pair<int, int>> pathStack;

    void setValue(int node, Bit g, Bit b);
    void undo(size_t mark);
    void push(int node);
    void propagate();
    void assign(int node, int value);
    void inject(int node, int value);
    void release();
    SearchResult search(int limit, std::vector<Assignment>& decisions);
    enum Step { DETECTED, PRUNE, DECIDE };
    Step analyse(Assignment& decision);
    const Bit& value(int machine, int node) const { return machine ? bad[node] : good[node]; }
    bool canKnow(int machine, int node);
    bool canBeD(int node);
    bool isD(int node) const;
    bool freeSource(int node) const;
    Assignment backtrace(int machine, int node, int value);
    void candidates(int machine, int node, std::vector<int>& list);
    uint32_t cost(int node, int value) const;
};

// constants of the two modes (constrained, free) and the nodes that reach an observe point
struct SatBase {
    explicit SatBase(const Model& model);
    std::vector<Bit> base[2];
    std::vector<uint8_t> constant[2];
    std::vector<uint8_t> neverX[2];
    std::vector<uint8_t> reachesObserve;
};

// Encodes the good machine and the fault's cone as dual-rail CNF and solves it.
class SatTarget {
public:
    SatTarget(const Model& model, const SatBase& base);
    SatTarget(SatTarget&&) noexcept;
    ~SatTarget();
    SearchResult run(int site, int stuck, bool freeMode, long long conflicts, long long nodeLimit,
                     std::vector<Assignment>& cube);

private:
    struct Rail {
        int one, zero;
    };
    struct Rails {
        Rail good, bad;
        int active;
    };
    const Model& model;
    const SatBase& base;
    std::unique_ptr<class Solver> solver;
    std::vector<uint32_t> mark;
    uint32_t stamp = 0;
    std::vector<Rails> rail;
    std::vector<int> cone, region, ones, zeros, big;
};
