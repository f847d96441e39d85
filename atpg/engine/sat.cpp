// SAT search for faults that PODEM gave up on
#include "engine.hpp"

#include <algorithm>

// small CDCL solver: two watched literals, first-UIP learning, VSIDS, Luby restarts
class Solver {
public:
    void reset()
    {
        for (int l = 0; l < 2 * variables; l++)
            watches[l].clear();
        variables = 0;
        arena.clear();
        trail.clear();
        trailLimit.clear();
        heap.clear();
        head = 0;
        unsatisfiable = false;
        variableIncrement = 1.0;
    }

    int newVariable()
    {
        int v = variables++;
        if (v == static_cast<int>(assigns.size())) {
            assigns.push_back(-1);
            level.push_back(0);
            reason.push_back(-1);
            activity.push_back(0.0);
            seen.push_back(0);
            phase.push_back(0);
            heapIndex.push_back(-1);
            watches.emplace_back();
            watches.emplace_back();
        } else {
            assigns[v] = -1;
            level[v] = 0;
            reason[v] = -1;
            activity[v] = 0.0;
            seen[v] = 0;
            phase[v] = 0;
            heapIndex[v] = -1;
        }
        heapInsert(v);
        return v;
    }

    static int literal(int variable, bool negative) { return 2 * variable + (negative ? 1 : 0); }

    void addClause(std::initializer_list<int> lits) { addClause(lits.begin(), lits.size()); }
    void addClause(const std::vector<int>& lits) { addClause(lits.data(), lits.size()); }

    void addClause(const int* begin, size_t count)
    {
        if (unsatisfiable)
            return;
        scratch.assign(begin, begin + count);
        std::sort(scratch.begin(), scratch.end());
        kept.clear();
        for (size_t i = 0; i < scratch.size(); i++) {
            if (i > 0 && scratch[i] == scratch[i - 1])
                continue;
            if (i > 0 && scratch[i] == (scratch[i - 1] ^ 1))
                return;
            int value = valueOf(scratch[i]);
            if (value == 1)
                return;
            if (value == 0)
                continue;
            kept.push_back(scratch[i]);
        }
        if (kept.empty()) {
            unsatisfiable = true;
            return;
        }
        if (kept.size() == 1) {
            enqueue(kept[0], -1);
            if (propagate() >= 0)
                unsatisfiable = true;
            return;
        }
        attach(kept);
    }

    // 1 satisfiable, 0 unsatisfiable, -1 gave up
    int solve(long long conflictLimit)
    {
        if (unsatisfiable)
            return 0;
        long long conflicts = 0;
        int restart = 0;
        for (;;) {
            long long budget = 64 * luby(restart++);
            for (long long local = 0;;) {
                int conflict = propagate();
                if (conflict >= 0) {
                    conflicts++;
                    local++;
                    if (trailLimit.empty())
                        return 0;
                    int back = analyse(conflict, learnt);
                    cancel(back);
                    if (learnt.size() == 1) {
                        enqueue(learnt[0], -1);
                    } else {
                        int c = attach(learnt);
                        enqueue(learnt[0], c);
                    }
                    variableIncrement *= 1.0 / 0.95;
                    if (conflicts >= conflictLimit)
                        return -1;
                    continue;
                }
                if (local >= budget) {
                    cancel(0);
                    break;
                }
                int next = pickBranch();
                if (next < 0)
                    return 1;
                trailLimit.push_back(static_cast<int>(trail.size()));
                enqueue(literal(next, phase[next] == 0), -1);
            }
        }
    }

    int valueOfVariable(int v) const { return assigns[v]; }

private:
    int variables = 0;
    std::vector<int> scratch, kept;
    std::vector<int> arena; // per clause: size, then literals
    std::vector<std::vector<int>> watches;
    std::vector<int8_t> assigns;
    std::vector<int> level, reason, trail, trailLimit;
    std::vector<double> activity;
    std::vector<uint8_t> seen, phase;
    std::vector<int> heap, heapIndex;
    double variableIncrement = 1.0;
    size_t head = 0;
    bool unsatisfiable = false;
    std::vector<int> learnt;

    int valueOf(int lit) const
    {
        int a = assigns[lit >> 1];
        return a < 0 ? -1 : a ^ (lit & 1);
    }

    int attach(const std::vector<int>& lits)
    {
        int c = static_cast<int>(arena.size());
        arena.push_back(static_cast<int>(lits.size()));
        arena.insert(arena.end(), lits.begin(), lits.end());
        watches[lits[0]].push_back(c);
        watches[lits[1]].push_back(c);
        return c;
    }

    void enqueue(int lit, int from)
    {
        int v = lit >> 1;
        assigns[v] = static_cast<int8_t>((lit & 1) ^ 1);
        level[v] = static_cast<int>(trailLimit.size());
        reason[v] = from;
        trail.push_back(lit);
    }

    // returns a conflicting clause or -1; watches[l] lists clauses that watch literal l
    int propagate()
    {
        while (head < trail.size()) {
            int falseLit = trail[head++] ^ 1;
            std::vector<int>& list = watches[falseLit];
            size_t keep = 0;
            for (size_t i = 0; i < list.size(); i++) {
                int c = list[i];
                int* lits = &arena[c + 1];
                int size = arena[c];
                if (lits[0] == falseLit)
                    std::swap(lits[0], lits[1]);
                if (valueOf(lits[0]) == 1) {
                    list[keep++] = c;
                    continue;
                }
                bool moved = false;
                for (int k = 2; k < size; k++) {
                    if (valueOf(lits[k]) != 0) {
                        std::swap(lits[1], lits[k]);
                        watches[lits[1]].push_back(c);
                        moved = true;
                        break;
                    }
                }
                if (moved)
                    continue;
                list[keep++] = c;
                if (valueOf(lits[0]) == 0) {
                    for (size_t j = i + 1; j < list.size(); j++)
                        list[keep++] = list[j];
                    list.resize(keep);
                    head = trail.size();
                    return c;
                }
                enqueue(lits[0], c);
            }
            list.resize(keep);
        }
        return -1;
    }

    int analyse(int conflict, std::vector<int>& learnt)
    {
        learnt.assign(1, 0);
        int pending = 0, lit = -1;
        size_t index = trail.size();
        int current = static_cast<int>(trailLimit.size());
        int c = conflict;
        do {
            int size = arena[c];
            const int* lits = &arena[c + 1];
            for (int k = (lit < 0 ? 0 : 1); k < size; k++) {
                int q = lits[k];
                int v = q >> 1;
                if (seen[v] || level[v] == 0)
                    continue;
                seen[v] = 1;
                bump(v);
                if (level[v] >= current)
                    pending++;
                else
                    learnt.push_back(q);
            }
            while (!seen[trail[--index] >> 1]) {
            }
            lit = trail[index];
            c = reason[lit >> 1];
            seen[lit >> 1] = 0;
            pending--;
            if (pending > 0 && c >= 0) {
                // reason clauses keep the implied literal first
                int* rl = &arena[c + 1];
                if (rl[0] != lit)
                    for (int k = 1; k < arena[c]; k++)
                        if (rl[k] == lit) {
                            std::swap(rl[0], rl[k]);
                            break;
                        }
            }
        } while (pending > 0);
        learnt[0] = lit ^ 1;

        int back = 0;
        size_t best = 1;
        for (size_t k = 1; k < learnt.size(); k++) {
            seen[learnt[k] >> 1] = 0;
            if (level[learnt[k] >> 1] > back) {
                back = level[learnt[k] >> 1];
                best = k;
            }
        }
        if (learnt.size() > 1)
            std::swap(learnt[1], learnt[best]);
        return back;
    }

    void cancel(int target)
    {
        if (static_cast<int>(trailLimit.size()) <= target)
            return;
        for (size_t i = trail.size(); i > static_cast<size_t>(trailLimit[target]); i--) {
            int v = trail[i - 1] >> 1;
            phase[v] = static_cast<uint8_t>(assigns[v]);
            assigns[v] = -1;
            reason[v] = -1;
            if (heapIndex[v] < 0)
                heapInsert(v);
        }
        trail.resize(trailLimit[target]);
        trailLimit.resize(target);
        head = trail.size();
    }

    int pickBranch()
    {
        while (!heap.empty()) {
            int v = heapPop();
            if (assigns[v] < 0)
                return v;
        }
        return -1;
    }

    static long long luby(int i)
    {
        long long size = 1;
        int sequence = 0;
        while (size < i + 1) {
            sequence++;
            size = 2 * size + 1;
        }
        while (size - 1 != i) {
            size = (size - 1) >> 1;
            sequence--;
            i = static_cast<int>(i % size);
        }
        return 1ll << sequence;
    }

    void bump(int v)
    {
        activity[v] += variableIncrement;
        if (activity[v] > 1e100) {
            for (int u = 0; u < variables; u++)
                activity[u] *= 1e-100;
            variableIncrement *= 1e-100;
        }
        if (heapIndex[v] >= 0)
            heapUp(heapIndex[v]);
    }

    bool before(int a, int b) const { return activity[a] > activity[b] || (activity[a] == activity[b] && a < b); }

    void heapInsert(int v)
    {
        heapIndex[v] = static_cast<int>(heap.size());
        heap.push_back(v);
        heapUp(heapIndex[v]);
    }

    void heapUp(int i)
    {
        int v = heap[i];
        while (i > 0) {
            int parent = (i - 1) / 2;
            if (!before(v, heap[parent]))
                break;
            heap[i] = heap[parent];
            heapIndex[heap[i]] = i;
            i = parent;
        }
        heap[i] = v;
        heapIndex[v] = i;
    }

    int heapPop()
    {
        int top = heap[0];
        heapIndex[top] = -1;
        int last = heap.back();
        heap.pop_back();
        if (!heap.empty()) {
            int i = 0, size = static_cast<int>(heap.size());
            for (;;) {
                int child = 2 * i + 1;
                if (child >= size)
                    break;
                if (child + 1 < size && before(heap[child + 1], heap[child]))
                    child++;
                if (!before(heap[child], last))
                    break;
                heap[i] = heap[child];
                heapIndex[heap[i]] = i;
                i = child;
            }
            heap[i] = last;
            heapIndex[last] = i;
        }
        return top;
    }
};

SatBase::SatBase(const Model& m)
{
    reachesObserve.assign(m.nodeCount, 0);
    for (int n = m.nodeCount - 1; n >= 0; n--) {
        if (m.observed[n]) {
            reachesObserve[n] = 1;
            continue;
        }
        for (int k = m.fanoutStart[n]; k < m.fanoutStart[n + 1]; k++)
            if (reachesObserve[m.fanout[k]]) {
                reachesObserve[n] = 1;
                break;
            }
    }

    // constant values of each mode (known, or X with no free source behind it), and the nodes
    // that no X can reach, which take one variable instead of two
    for (int mode = 0; mode < 2; mode++) {
        std::vector<Bit>& value = base[mode];
        std::vector<uint8_t>& fixed = constant[mode];
        std::vector<uint8_t>& binary = neverX[mode];
        value.assign(m.nodeCount, Bit{0, 0});
        fixed.assign(m.nodeCount, 0);
        binary.assign(m.nodeCount, 1);
        auto get = [&](int f) { return value[f]; };
        for (int n = 0; n < m.nodeCount; n++) {
            switch (m.kind[n]) {
            case PI:
                if (mode == 0 && m.constraint[n] >= 0) {
                    value[n] = m.constraint[n] ? Bit{1, 0} : Bit{0, 1};
                    fixed[n] = 1;
                }
                break;
            case PPI:
                break;
            case XSRC:
                fixed[n] = mode == 0;
                binary[n] = mode == 1;
                break;
            case TIE0:
                value[n] = {0, 1};
                fixed[n] = 1;
                break;
            case TIE1:
                value[n] = {1, 0};
                fixed[n] = 1;
                break;
            default: {
                value[n] = evaluate<uint8_t>(m.kind[n], m.fanins(n), m.faninCount(n), get);
                bool all = true;
                for (int k = m.faninStart[n]; k < m.faninStart[n + 1]; k++) {
                    all = all && fixed[m.fanin[k]];
                    binary[n] = binary[n] && binary[m.fanin[k]];
                }
                fixed[n] = (value[n].one | value[n].zero) || all;
            }
            }
        }
    }
}

SatTarget::SatTarget(const Model& m, const SatBase& b)
    : model(m), base(b), solver(new Solver), mark(m.nodeCount, 0), rail(m.nodeCount)
{
}

SatTarget::SatTarget(SatTarget&&) noexcept = default;
SatTarget::~SatTarget() = default;

SearchResult SatTarget::run(int site, int stuck, bool freeMode, long long conflicts, long long nodeLimit,
                           std::vector<Assignment>& cube)
{
    const Model& m = model;
    int mode = freeMode ? 1 : 0;
    const std::vector<Bit>& value = base.base[mode];
    const std::vector<uint8_t>& fixed = base.constant[mode];
    const std::vector<uint8_t>& binary = base.neverX[mode];
    auto nextStamp = [&]() {
        if (++stamp == 0) {
            std::fill(mark.begin(), mark.end(), 0);
            stamp = 1;
        }
    };
    nextStamp();

    // fault cone (nodes after the site that reach an observe point), then the region of the good
    // machine (the cone and the fanin that is not constant)
    cone.clear();
    cone.push_back(site);
    mark[site] = stamp;
    for (size_t i = 0; i < cone.size(); i++) {
        int n = cone[i];
        for (int k = m.fanoutStart[n]; k < m.fanoutStart[n + 1]; k++) {
            int f = m.fanout[k];
            if (mark[f] != stamp && base.reachesObserve[f]) {
                mark[f] = stamp;
                cone.push_back(f);
            }
        }
    }
    std::sort(cone.begin(), cone.end());

    nextStamp();
    region.clear();
    for (int n : cone) {
        if (mark[n] != stamp) {
            mark[n] = stamp;
            region.push_back(n);
        }
    }
    size_t coneSize = region.size();
    for (size_t i = 0; i < region.size(); i++) {
        int n = region[i];
        if (fixed[n] && i >= coneSize)
            continue;
        if (static_cast<long long>(region.size()) > nodeLimit)
            return ABORTED;
        for (int k = m.faninStart[n]; k < m.faninStart[n + 1]; k++) {
            int f = m.fanin[k];
            if (mark[f] != stamp) {
                mark[f] = stamp;
                region.push_back(f);
            }
        }
    }
    std::sort(region.begin(), region.end());

    Solver& solver = *this->solver;
    solver.reset();
    int truth = solver.newVariable();
    solver.addClause({Solver::literal(truth, false)});
    const int trueLit = Solver::literal(truth, false), falseLit = trueLit ^ 1;
    auto constantRail = [&](Bit v) { return Rail{v.one ? trueLit : falseLit, v.zero ? trueLit : falseLit}; };
    auto fresh = [&]() { return Solver::literal(solver.newVariable(), false); };
    auto andOf = [&](const int* lits, int count) {
        int o = fresh();
        big.assign(1, o);
        for (int k = 0; k < count; k++) {
            solver.addClause({o ^ 1, lits[k]});
            big.push_back(lits[k] ^ 1);
        }
        solver.addClause(big);
        return o;
    };
    auto orOf = [&](const int* lits, int count) {
        int o = fresh();
        big.assign(1, o ^ 1);
        for (int k = 0; k < count; k++) {
            solver.addClause({o, lits[k] ^ 1});
            big.push_back(lits[k]);
        }
        solver.addClause(big);
        return o;
    };
    auto and2 = [&](int a, int b) {
        int l[2] = {a, b};
        return andOf(l, 2);
    };
    auto or2 = [&](int a, int b) {
        int l[2] = {a, b};
        return orOf(l, 2);
    };
    auto or3 = [&](int a, int b, int c) {
        int l[3] = {a, b, c};
        return orOf(l, 3);
    };

    // Both rails of a gate output from its fanin rails. A node that no X reaches has rails
    // (v, not v) and its fanins too, so one variable and the two-valued clauses do.
    auto encode = [&](int n, bool twoValued, auto railOf) -> Rail {
        const int* in = m.fanins(n);
        int count = m.faninCount(n);
        uint8_t kind = m.kind[n];
        if (kind == BUF)
            return railOf(in[0]);
        if (kind == INV) {
            Rail a = railOf(in[0]);
            return {a.zero, a.one};
        }
        ones.clear();
        zeros.clear();
        for (int k = 0; k < count; k++) {
            Rail a = railOf(in[k]);
            ones.push_back(a.one);
            zeros.push_back(a.zero);
        }
        if (twoValued) {
            int o = 0;
            switch (kind) {
            case AND:
            case NAND:
                o = andOf(ones.data(), count);
                return kind == AND ? Rail{o, o ^ 1} : Rail{o ^ 1, o};
            case OR:
            case NOR:
                o = orOf(ones.data(), count);
                return kind == OR ? Rail{o, o ^ 1} : Rail{o ^ 1, o};
            case XOR:
            case XNOR:
                o = ones[0];
                for (int k = 1; k < count; k++) {
                    int a = o, b = ones[k], x = fresh();
                    solver.addClause({x ^ 1, a, b});
                    solver.addClause({x ^ 1, a ^ 1, b ^ 1});
                    solver.addClause({x, a ^ 1, b});
                    solver.addClause({x, a, b ^ 1});
                    o = x;
                }
                return kind == XOR ? Rail{o, o ^ 1} : Rail{o ^ 1, o};
            case MUX: {
                int sel = ones[0], a = ones[1], b = ones[2];
                o = fresh();
                solver.addClause({sel, a ^ 1, o});
                solver.addClause({sel, a, o ^ 1});
                solver.addClause({sel ^ 1, b ^ 1, o});
                solver.addClause({sel ^ 1, b, o ^ 1});
                solver.addClause({a ^ 1, b ^ 1, o});
                solver.addClause({a, b, o ^ 1});
                return {o, o ^ 1};
            }
            default:
                break;
            }
        }
        switch (kind) {
        case AND:
        case NAND:
        case OR:
        case NOR: {
            bool andType = kind == AND || kind == NAND;
            int one = andType ? andOf(ones.data(), count) : orOf(ones.data(), count);
            int zero = andType ? orOf(zeros.data(), count) : andOf(zeros.data(), count);
            bool inverted = kind == NAND || kind == NOR;
            return inverted ? Rail{zero, one} : Rail{one, zero};
        }
        case XOR:
        case XNOR: {
            Rail r = {ones[0], zeros[0]};
            for (int k = 1; k < count; k++) {
                Rail a = {ones[k], zeros[k]};
                int one = or2(and2(r.one, a.zero), and2(r.zero, a.one));
                int zero = or2(and2(r.one, a.one), and2(r.zero, a.zero));
                r = {one, zero};
            }
            return kind == XOR ? r : Rail{r.zero, r.one};
        }
        case MUX: {
            Rail sel = {ones[0], zeros[0]}, a = {ones[1], zeros[1]}, b = {ones[2], zeros[2]};
            int one = or3(and2(sel.zero, a.one), and2(sel.one, b.one), and2(a.one, b.one));
            int zero = or3(and2(sel.zero, a.zero), and2(sel.one, b.zero), and2(a.zero, b.zero));
            return {one, zero};
        }
        default:
            return constantRail(Bit{0, 0});
        }
    };

    // good machine
    std::vector<std::pair<int, int>> sources;
    auto goodRail = [&](int f) { return rail[f].good; };
    for (int n : region) {
        if (fixed[n]) {
            rail[n].good = constantRail(value[n]);
        } else if (m.isSource(n)) {
            int v = solver.newVariable();
            rail[n].good = {Solver::literal(v, false), Solver::literal(v, true)};
            sources.push_back({n, v});
        } else {
            rail[n].good = encode(n, binary[n] != 0, goodRail);
        }
    }

    // faulty machine over the cone, the rest equals the good machine
    nextStamp();
    for (int n : cone)
        mark[n] = stamp;
    auto badRail = [&](int f) { return mark[f] == stamp ? rail[f].bad : rail[f].good; };
    for (int n : cone) {
        if (n == site)
            rail[n].bad = constantRail(stuck ? Bit{1, 0} : Bit{0, 1});
        else
            rail[n].bad = encode(n, binary[n] != 0, badRail);
    }

    // A path of nodes that carry a known difference must run from the site to an observe point.
    // Every gate kind passes such a difference only from a fanin that has one, so the path clauses
    // lose no test, and they let the solver see early that a path is blocked.
    bool observable = false;
    for (int n : cone) {
        int active = Solver::literal(solver.newVariable(), false);
        rail[n].active = active;
        Rail g = rail[n].good, b = rail[n].bad;
        int high = fresh(), low = fresh();
        solver.addClause({high ^ 1, g.one});
        solver.addClause({high ^ 1, b.zero});
        solver.addClause({low ^ 1, g.zero});
        solver.addClause({low ^ 1, b.one});
        solver.addClause({active ^ 1, high, low});
        observable = observable || m.observed[n];
    }
    if (!observable)
        return EXHAUSTED;
    solver.addClause({rail[site].active});
    nextStamp();
    for (int n : cone)
        mark[n] = stamp;
    for (int n : cone) {
        if (m.observed[n])
            continue;
        big.assign(1, rail[n].active ^ 1);
        for (int k = m.fanoutStart[n]; k < m.fanoutStart[n + 1]; k++)
            if (mark[m.fanout[k]] == stamp)
                big.push_back(rail[m.fanout[k]].active);
        solver.addClause(big);
    }

    int result = solver.solve(conflicts);
    if (result < 0)
        return ABORTED;
    if (result == 0)
        return EXHAUSTED;
    cube.clear();
    for (auto& s : sources)
        if (model.inputIndex[s.first] >= 0)
            cube.push_back({s.first, static_cast<uint8_t>(solver.valueOfVariable(s.second) == 1)});
    return FOUND;
}
