// PODEM over a good and a faulty machine, both three-valued
#include "engine.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <functional>

static const Bit one = {1, 0}, zero = {0, 1}, unknown = {0, 0};

static inline bool known(Bit v) { return (v.one | v.zero) != 0; }
static inline Bit constant(int value) { return value == 2 ? unknown : value ? one : zero; }

Podem::Podem(const Model& m)
    : model(m), good(m.nodeCount), bad(m.nodeCount), queuedFlag(m.nodeCount, 0), visitStamp(m.nodeCount, 0)
{
    for (int machine = 0; machine < 2; machine++) {
        knowStamp[machine].assign(m.nodeCount, 0);
        knowState[machine].assign(m.nodeCount, 0);
        knowNext[machine].assign(m.nodeCount, 0);
    }

    // constrained base state
    auto get = [&](int f) { return good[f]; };
    for (int n = 0; n < m.nodeCount; n++) {
        switch (m.kind[n]) {
        case PI:
            good[n] = m.constraint[n] >= 0 ? constant(m.constraint[n]) : unknown;
            break;
        case PPI:
        case XSRC:
            good[n] = unknown;
            break;
        case TIE0:
            good[n] = zero;
            break;
        case TIE1:
            good[n] = one;
            break;
        default:
            good[n] = evaluate<uint8_t>(m.kind[n], m.fanins(n), m.faninCount(n), get);
        }
    }
    bad = good;
}

bool Podem::isD(int n) const { return ((good[n].one & bad[n].zero) | (good[n].zero & bad[n].one)) != 0; }

bool Podem::freeSource(int n) const
{
    uint8_t k = model.kind[n];
    return k == PI || k == PPI || (k == XSRC && freeMode);
}

uint32_t Podem::cost(int n, int value) const { return model.cc[freeMode][value][n]; }

void Podem::setValue(int n, Bit g, Bit b)
{
    bool observed = model.observed[n];
    bool before = observed && isD(n);
    trail.push_back({n, good[n], bad[n]});
    good[n] = g;
    bad[n] = b;
    if (observed)
        observedD += static_cast<int>(isD(n)) - static_cast<int>(before);
}

void Podem::undo(size_t mark)
{
    while (trail.size() > mark) {
        const Entry& e = trail.back();
        bool observed = model.observed[e.node];
        bool before = observed && isD(e.node);
        good[e.node] = e.good;
        bad[e.node] = e.bad;
        if (observed)
            observedD += static_cast<int>(isD(e.node)) - static_cast<int>(before);
        trail.pop_back();
    }
}

void Podem::push(int n)
{
    for (int k = model.fanoutStart[n]; k < model.fanoutStart[n + 1]; k++) {
        int f = model.fanout[k];
        if (!queuedFlag[f]) {
            queuedFlag[f] = 1;
            heap.push_back(f);
            std::push_heap(heap.begin(), heap.end(), std::greater<int>());
        }
    }
}

void Podem::propagate()
{
    auto getGood = [&](int f) { return good[f]; };
    auto getBad = [&](int f) { return bad[f]; };
    Bit stuckValue = constant(stuck);
    while (!heap.empty()) {
        std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
        int n = heap.back();
        heap.pop_back();
        queuedFlag[n] = 0;
        Bit g = evaluate<uint8_t>(model.kind[n], model.fanins(n), model.faninCount(n), getGood);
        Bit b = n == site ? stuckValue : evaluate<uint8_t>(model.kind[n], model.fanins(n), model.faninCount(n), getBad);
        if (g != good[n] || b != bad[n]) {
            setValue(n, g, b);
            push(n);
        }
    }
}

void Podem::assign(int n, int value)
{
    Bit v = constant(value);
    setValue(n, v, n == site ? constant(stuck) : v);
    push(n);
    propagate();
}

void Podem::inject(int n, int value)
{
    site = n;
    stuck = static_cast<uint8_t>(value);
    setValue(n, good[n], constant(value));
    push(n);
    propagate();
}

void Podem::release()
{
    freeMode = true;
    for (int n : model.inputs)
        if (model.constraint[n] >= 0)
            assign(n, 2);
}

// Whether a node that is X in one machine can still become known there: a free source that is
// still unassigned must reach it, an XOR needs every X input resolved, and a multiplexer needs its
// select and the chosen input, or both data inputs. This over-approximates, which keeps the
// pruning sound.
bool Podem::canKnow(int machine, int start)
{
    std::vector<uint32_t>& stamp = knowStamp[machine];
    std::vector<uint8_t>& state = knowState[machine];
    std::vector<int>& next = knowNext[machine];
    if (known(value(machine, start)))
        return false;
    if (stamp[start] == epoch && state[start] != 0)
        return state[start] == 1;

    knowStack.clear();
    knowStack.push_back(start);
    while (!knowStack.empty()) {
        int n = knowStack.back();
        if (stamp[n] != epoch) {
            stamp[n] = epoch;
            if (model.isSource(n)) {
                state[n] = freeSource(n) && !known(value(machine, n)) ? 1 : 2;
                knowStack.pop_back();
                continue;
            }
            state[n] = 0;
            next[n] = 0;
        } else if (state[n] != 0) {
            knowStack.pop_back();
            continue;
        }

        uint8_t kind = model.kind[n];
        const int* in = model.fanins(n);
        int count = model.faninCount(n);
        bool xorType = kind == XOR || kind == XNOR;
        bool anyType = !xorType && kind != MUX;
        int chosen = -1;
        if (kind == MUX && known(value(machine, in[0])))
            chosen = value(machine, in[0]).one ? 2 : 1;
        int result = -1;
        bool descended = false;
        while (next[n] < count) {
            int k = next[n];
            int f = in[k];
            if ((chosen >= 0 && k != chosen) || known(value(machine, f))) {
                next[n]++;
                continue;
            }
            if (stamp[f] == epoch && state[f] != 0) {
                bool yes = state[f] == 1;
                if (anyType && yes) {
                    result = 1;
                    break;
                }
                if (xorType && !yes) {
                    result = 0;
                    break;
                }
                next[n]++;
                continue;
            }
            knowStack.push_back(f);
            descended = true;
            break;
        }
        if (descended)
            continue;
        if (result < 0) {
            if (anyType) {
                result = 0;
            } else if (xorType) {
                result = 1;
            } else {
                auto ok = [&](int f) { return known(value(machine, f)) || state[f] == 1; };
                int s = in[0], a = in[1], b = in[2];
                if (chosen >= 0)
                    result = ok(in[chosen]);
                else
                {
                    Bit va = value(machine, a), vb = value(machine, b);
                    bool settled = known(va) && known(vb) && va != vb;
                    result = (state[s] == 1 && (ok(a) || ok(b))) || (ok(a) && ok(b) && !settled);
                }
            }
        }
        state[n] = result ? 1 : 2;
        knowStack.pop_back();
    }
    return state[start] == 1;
}

// A node can carry the fault effect at the end only if it is D now or both machines can still
// settle there. Every gate kind here passes a D only from a D input.
bool Podem::canBeD(int n)
{
    Bit g = good[n], b = bad[n];
    if (known(g) && known(b))
        return g != b;
    return (known(g) || canKnow(0, n)) && (known(b) || canKnow(1, n));
}

void Podem::candidates(int machine, int n, std::vector<int>& list)
{
    list.clear();
    const int* in = model.fanins(n);
    int count = model.faninCount(n);
    int chosen = -1;
    if (model.kind[n] == MUX && known(value(machine, in[0])))
        chosen = value(machine, in[0]).one ? 2 : 1;
    for (int k = 0; k < count; k++) {
        if (chosen >= 0 && k != chosen)
            continue;
        if (!known(value(machine, in[k])) && canKnow(machine, in[k]) &&
            std::find(list.begin(), list.end(), in[k]) == list.end())
            list.push_back(in[k]);
    }
}

Assignment Podem::backtrace(int machine, int node, int wanted)
{
    int n = node, v = wanted;
    std::vector<int> list;
    while (!model.isSource(n)) {
        const int* in = model.fanins(n);
        int count = model.faninCount(n);
        candidates(machine, n, list);
        if (list.empty())
            break;
        auto has = [&](int f) { return std::find(list.begin(), list.end(), f) != list.end(); };
        auto easiest = [&](int want) {
            int best = list[0];
            for (int c : list)
                if (cost(c, want) < cost(best, want))
                    best = c;
            return best;
        };
        auto hardest = [&](int want) {
            int best = list[0];
            for (int c : list)
                if (cost(c, want) > cost(best, want))
                    best = c;
            return best;
        };

        int next = list[0], want = v;
        switch (model.kind[n]) {
        case BUF:
            break;
        case INV:
            want = !v;
            break;
        case AND:
        case NAND:
        case OR:
        case NOR: {
            bool andType = model.kind[n] == AND || model.kind[n] == NAND;
            bool inverted = model.kind[n] == NAND || model.kind[n] == NOR;
            want = v ^ static_cast<int>(inverted);
            int controlling = andType ? 0 : 1;
            next = want == controlling ? easiest(want) : hardest(want);
            break;
        }
        case XOR:
        case XNOR: {
            int parity = model.kind[n] == XNOR;
            for (int k = 0; k < count; k++)
                if (known(value(machine, in[k])) && value(machine, in[k]).one)
                    parity ^= 1;
            want = v ^ parity;
            next = easiest(want);
            break;
        }
        case MUX: {
            int s = in[0], a = in[1], b = in[2];
            Bit vs = value(machine, s), va = value(machine, a), vb = value(machine, b);
            auto is = [&](Bit x, int w) { return known(x) && static_cast<int>(x.one) == w; };
            if (known(vs)) {
                next = list[0];
            } else if (has(s)) {
                next = s;
                if (is(va, v))
                    want = 0;
                else if (is(vb, v))
                    want = 1;
                else if (!known(va) && known(vb))
                    want = 0;
                else if (!known(vb) && known(va))
                    want = 1;
                else
                    want = cost(a, v) <= cost(b, v) ? 0 : 1;
            } else if (has(a) && has(b)) {
                next = cost(a, v) <= cost(b, v) ? a : b;
            }
            break;
        }
        default:
            break;
        }
        n = next;
        v = want;
    }
    return {n, static_cast<uint8_t>(v)};
}

Podem::Step Podem::analyse(Assignment& decision)
{
    if (observedD > 0)
        return DETECTED;
    if (++epoch == 0) {
        for (int machine = 0; machine < 2; machine++)
            std::fill(knowStamp[machine].begin(), knowStamp[machine].end(), 0);
        std::fill(visitStamp.begin(), visitStamp.end(), 0);
        epoch = 1;
    }

    // activation
    Bit g = good[site];
    if (known(g) ? static_cast<int>(g.one) == stuck : !canKnow(0, site))
        return PRUNE;

    // X-path: nodes from the site to an observe point that can all still carry a D
    pathStack.clear();
    pathStack.push_back({site, model.fanoutStart[site]});
    visitStamp[site] = epoch;
    bool found = model.observed[site] != 0;
    while (!found && !pathStack.empty()) {
        int x = pathStack.back().first, k = pathStack.back().second;
        if (k == model.fanoutStart[x + 1]) {
            pathStack.pop_back();
            continue;
        }
        pathStack.back().second = k + 1;
        int y = model.fanout[k];
        if (visitStamp[y] == epoch)
            continue;
        visitStamp[y] = epoch;
        if (!canBeD(y))
            continue;
        pathStack.push_back({y, model.fanoutStart[y]});
        if (model.observed[y])
            found = true;
    }
    if (!found)
        return PRUNE;

    // objective at the first node of the path that is not D yet
    size_t index = 0;
    while (index < pathStack.size() && isD(pathStack[index].first))
        index++;
    if (index == pathStack.size()) {
        std::fprintf(stderr, "atpg-engine: internal error, X-path of D nodes without a detection\n");
        std::abort();
    }
    int frontier = pathStack[index].first;
    int machine = 0, objective = frontier, wanted = !stuck;
    if (index > 0) {
        int previous = pathStack[index - 1].first;
        std::vector<int> list;
        candidates(0, frontier, list);
        if (list.empty()) {
            machine = 1;
            candidates(1, frontier, list);
        }
        if (list.empty()) {
            std::fprintf(stderr, "atpg-engine: internal error, no objective at node %d\n", frontier);
            std::abort();
        }
        const int* in = model.fanins(frontier);
        auto cheaper = [&](int c) { return cost(c, 1) < cost(c, 0) ? 1 : 0; };
        objective = list[0];
        wanted = cheaper(objective);
        switch (model.kind[frontier]) {
        case AND:
        case NAND:
        case OR:
        case NOR:
            wanted = model.kind[frontier] == AND || model.kind[frontier] == NAND;
            for (int c : list)
                if (cost(c, wanted) > cost(objective, wanted))
                    objective = c;
            break;
        case XOR:
        case XNOR:
            for (int c : list)
                if (std::min(cost(c, 0), cost(c, 1)) < std::min(cost(objective, 0), cost(objective, 1)))
                    objective = c;
            wanted = cheaper(objective);
            break;
        case MUX: {
            int s = in[0], a = in[1], b = in[2];
            bool hasSelect = std::find(list.begin(), list.end(), s) != list.end();
            if (previous != s && hasSelect) {
                objective = s;
                wanted = previous == b;
            } else if (previous == s && objective != s) {
                int other = objective == a ? b : a;
                Bit o = value(machine, other);
                wanted = known(o) ? !o.one : cheaper(objective);
            }
            break;
        }
        default:
            break;
        }
    }
    decision = backtrace(machine, objective, wanted);
    int n = decision.node;
    if (!model.isSource(n) || !freeSource(n) || known(good[n])) {
        std::fprintf(stderr, "atpg-engine: internal error, backtrace ended on node %d\n", n);
        std::abort();
    }
    return DECIDE;
}

SearchResult Podem::search(int limit, std::vector<Assignment>& result)
{
    struct Decision {
        int node;
        uint8_t value;
        bool flipped;
        size_t mark;
    };
    std::vector<Decision> stack;
    int backtracks = 0;
    for (;;) {
        Assignment next;
        Step step = analyse(next);
        if (step == DETECTED) {
            result.clear();
            for (auto& d : stack)
                result.push_back({d.node, d.value});
            return FOUND;
        }
        if (step == DECIDE) {
            decisions++;
            stack.push_back({next.node, next.value, false, trail.size()});
            assign(next.node, next.value);
            continue;
        }
        while (!stack.empty() && stack.back().flipped) {
            undo(stack.back().mark);
            stack.pop_back();
        }
        if (stack.empty())
            return EXHAUSTED;
        if (backtracks >= limit)
            return ABORTED;
        backtracks++;
        backtrackCount++;
        Decision& d = stack.back();
        undo(d.mark);
        d.value ^= 1;
        d.flipped = true;
        assign(d.node, d.value);
    }
}

SearchResult Podem::target(int node, int value, int backtracks, std::vector<Assignment>& cube)
{
    size_t base = trail.size();
    inject(node, value);
    std::vector<Assignment> found;
    SearchResult result = search(backtracks, found);
    if (result == FOUND)
        cube = found;
    undo(base);
    site = -1;
    return result;
}

SearchResult Podem::targetFree(int node, int value, int backtracks)
{
    size_t base = trail.size();
    release();
    inject(node, value);
    std::vector<Assignment> found;
    SearchResult result = search(backtracks, found);
    undo(base);
    site = -1;
    freeMode = false;
    return result;
}

std::vector<int> Podem::extend(std::vector<Assignment>& cube, const std::vector<int>& candidates, int backtracks)
{
    std::vector<int> taken;
    size_t base = trail.size();
    for (auto& a : cube)
        assign(a.node, a.value);
    std::vector<Assignment> found;
    for (int fault : candidates) {
        size_t mark = trail.size();
        inject(model.faultNode[fault], model.faultValue[fault]);
        SearchResult result = search(backtracks, found);
        undo(mark);
        site = -1;
        if (result != FOUND)
            continue;
        for (auto& a : found) {
            assign(a.node, a.value);
            cube.push_back(a);
        }
        taken.push_back(fault);
    }
    undo(base);
    return taken;
}

// Drops the assignments of a cube that the detection of one fault does not need, last first.
void Podem::minimise(int node, int value, std::vector<Assignment>& cube)
{
    size_t base = trail.size();
    inject(node, value);
    for (auto& a : cube)
        assign(a.node, a.value);
    if (observedD == 0) {
        undo(base);
        site = -1;
        return;
    }
    std::vector<uint8_t> keep(cube.size(), 1);
    for (size_t i = cube.size(); i-- > 0;) {
        size_t mark = trail.size();
        assign(cube[i].node, 2);
        if (observedD > 0)
            keep[i] = 0;
        else
            undo(mark);
    }
    undo(base);
    site = -1;
    std::vector<Assignment> kept;
    for (size_t i = 0; i < cube.size(); i++)
        if (keep[i])
            kept.push_back(cube[i]);
    cube.swap(kept);
}
