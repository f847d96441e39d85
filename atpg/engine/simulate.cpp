// Good machine and single-fault propagation, 64 patterns a word
#include "engine.hpp"

void simulateGood(const Model& m, const std::vector<Word>& inputWords, std::vector<Word>& good)
{
    good.resize(m.nodeCount);
    auto get = [&](int f) { return good[f]; };
    for (int n = 0; n < m.nodeCount; n++) {
        switch (m.kind[n]) {
        case PI:
        case PPI:
            good[n] = inputWords[m.inputIndex[n]];
            break;
        case TIE0:
            good[n] = {0, ~0ull};
            break;
        case TIE1:
            good[n] = {~0ull, 0};
            break;
        case XSRC:
            good[n] = {0, 0};
            break;
        default:
            good[n] = evaluate<uint64_t>(m.kind[n], m.fanins(n), m.faninCount(n), get);
        }
    }
}

FaultSimulator::FaultSimulator(const Model& m)
    : model(m), faulty(m.nodeCount), mark(m.nodeCount, 0), queued(m.nodeCount, 0), buckets(m.maxLevel + 1)
{
}

uint64_t FaultSimulator::run(int site, int stuck, const std::vector<Word>& good, uint64_t valid)
{
    const Model& m = model;
    Word g = good[site];
    uint64_t active = (stuck ? g.zero : g.one) & valid;
    if (!active)
        return 0;

    if (++stamp == 0) {
        std::fill(mark.begin(), mark.end(), 0);
        std::fill(queued.begin(), queued.end(), 0);
        stamp = 1;
    }
    Word value = stuck ? Word{~0ull, 0} : Word{0, ~0ull};
    faulty[site] = value;
    mark[site] = stamp;

    // The first pattern that can see the fault ends the search once it is seen.
    uint64_t first = active & (~active + 1);
    uint64_t seen = 0;
    if (m.observed[site])
        seen |= (g.one & value.zero) | (g.zero & value.one);

    int top = m.level[site];
    auto schedule = [&](int n) {
        for (int k = m.fanoutStart[n]; k < m.fanoutStart[n + 1]; k++) {
            int f = m.fanout[k];
            if (queued[f] != stamp) {
                queued[f] = stamp;
                buckets[m.level[f]].push_back(f);
                if (m.level[f] > top)
                    top = m.level[f];
            }
        }
    };
    schedule(site);

    auto get = [&](int f) { return mark[f] == stamp ? faulty[f] : good[f]; };
    int level = m.level[site] + 1;
    for (; level <= top; level++) {
        if (seen & valid & first)
            break;
        auto& bucket = buckets[level];
        for (size_t k = 0; k < bucket.size(); k++) {
            int n = bucket[k];
            Word v = evaluate<uint64_t>(m.kind[n], m.fanins(n), m.faninCount(n), get);
            const Word& gn = good[n];
            if (v == gn)
                continue;
            faulty[n] = v;
            mark[n] = stamp;
            if (m.observed[n])
                seen |= (gn.one & v.zero) | (gn.zero & v.one);
            schedule(n);
        }
        bucket.clear();
    }
    for (; level <= top; level++)
        buckets[level].clear();
    seen &= valid;
    return seen & (~seen + 1);
}
