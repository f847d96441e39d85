// Model file reader and structural measures
#include "engine.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <unordered_set>

static const char* const kindNames[KIND_COUNT] = {"PI",  "PPI",  "TIE0", "TIE1", "X",   "BUF",  "INV",
                                                  "AND", "NAND", "OR",   "NOR",  "XOR", "XNOR", "MUX"};

const char* kindName(int kind) { return kindNames[kind]; }

static bool parseInt(const std::string& text, long long& value)
{
    if (text.empty() || text.size() > 12)
        return false;
    value = 0;
    for (char c : text) {
        if (c < '0' || c > '9')
            return false;
        value = value * 10 + (c - '0');
    }
    return true;
}

static const uint32_t infinite = 1000000000u;

static uint32_t add(uint32_t a, uint32_t b) { return a + b >= infinite ? infinite : a + b; }

static void derive(Model& m)
{
    int n = m.nodeCount;

    // fanout lists, a gate that takes a node twice listed once
    std::vector<std::vector<int>> fanouts(n);
    for (int i = 0; i < n; i++)
        for (int k = m.faninStart[i]; k < m.faninStart[i + 1]; k++) {
            auto& list = fanouts[m.fanin[k]];
            if (list.empty() || list.back() != i)
                list.push_back(i);
        }

    // levels
    m.level.assign(n, 0);
    m.maxLevel = 0;
    for (int i = 0; i < n; i++) {
        int level = 0;
        for (int k = m.faninStart[i]; k < m.faninStart[i + 1]; k++)
            level = std::max(level, m.level[m.fanin[k]] + 1);
        m.level[i] = level;
        m.maxLevel = std::max(m.maxLevel, level);
    }

    // controllability, once with the test constraints and X sources as they are and once free
    for (int mode = 0; mode < 2; mode++) {
        std::vector<uint32_t>& cc0 = m.cc[mode][0];
        std::vector<uint32_t>& cc1 = m.cc[mode][1];
        cc0.assign(n, infinite);
        cc1.assign(n, infinite);
        for (int i = 0; i < n; i++) {
            const int* in = m.fanins(i);
            int count = m.faninCount(i);
            uint32_t c0 = infinite, c1 = infinite;
            switch (m.kind[i]) {
            case PI:
                if (mode == 0 && m.constraint[i] >= 0)
                    (m.constraint[i] ? c1 : c0) = 0;
                else
                    c0 = c1 = 1;
                break;
            case PPI:
                c0 = c1 = 1;
                break;
            case XSRC:
                if (mode == 1)
                    c0 = c1 = 1;
                break;
            case TIE0:
                c0 = 0;
                break;
            case TIE1:
                c1 = 0;
                break;
            case BUF:
                c0 = add(cc0[in[0]], 1);
                c1 = add(cc1[in[0]], 1);
                break;
            case INV:
                c0 = add(cc1[in[0]], 1);
                c1 = add(cc0[in[0]], 1);
                break;
            case AND:
            case NAND:
            case OR:
            case NOR: {
                bool andType = m.kind[i] == AND || m.kind[i] == NAND;
                uint32_t all = 0, any = infinite;
                for (int k = 0; k < count; k++) {
                    all = add(all, andType ? cc1[in[k]] : cc0[in[k]]);
                    any = std::min(any, andType ? cc0[in[k]] : cc1[in[k]]);
                }
                all = add(all, 1);
                any = add(any, 1);
                uint32_t high = andType ? all : any, low = andType ? any : all;
                bool inverted = m.kind[i] == NAND || m.kind[i] == NOR;
                c1 = inverted ? low : high;
                c0 = inverted ? high : low;
                break;
            }
            case XOR:
            case XNOR: {
                uint32_t z = cc0[in[0]], o = cc1[in[0]];
                for (int k = 1; k < count; k++) {
                    uint32_t a0 = cc0[in[k]], a1 = cc1[in[k]];
                    uint32_t nz = std::min(add(z, a0), add(o, a1));
                    uint32_t no = std::min(add(z, a1), add(o, a0));
                    z = nz;
                    o = no;
                }
                c0 = add(m.kind[i] == XOR ? z : o, 1);
                c1 = add(m.kind[i] == XOR ? o : z, 1);
                break;
            }
            case MUX: {
                int s = in[0], a = in[1], b = in[2];
                c0 = add(std::min({add(cc0[s], cc0[a]), add(cc1[s], cc0[b]), add(cc0[a], cc0[b])}), 1);
                c1 = add(std::min({add(cc0[s], cc1[a]), add(cc1[s], cc1[b]), add(cc1[a], cc1[b])}), 1);
                break;
            }
            }
            cc0[i] = c0;
            cc1[i] = c1;
        }
    }

    // observability under the constraints, and the cost of passing a value from a node through one
    // of its fanout gates
    const std::vector<uint32_t>& cc0 = m.cc[0][0];
    const std::vector<uint32_t>& cc1 = m.cc[0][1];
    auto side = [&](int gate, int node) {
        const int* in = m.fanins(gate);
        int count = m.faninCount(gate);
        uint32_t cost = 0;
        switch (m.kind[gate]) {
        case AND:
        case NAND:
        case OR:
        case NOR: {
            bool andType = m.kind[gate] == AND || m.kind[gate] == NAND;
            for (int k = 0; k < count; k++)
                if (in[k] != node)
                    cost = add(cost, andType ? cc1[in[k]] : cc0[in[k]]);
            break;
        }
        case XOR:
        case XNOR:
            for (int k = 0; k < count; k++)
                if (in[k] != node)
                    cost = add(cost, std::min(cc0[in[k]], cc1[in[k]]));
            break;
        case MUX:
            if (in[0] == node)
                cost = std::min(add(cc0[in[1]], cc1[in[2]]), add(cc1[in[1]], cc0[in[2]]));
            else if (in[1] == node)
                cost = cc0[in[0]];
            else
                cost = cc1[in[0]];
            break;
        default:
            break;
        }
        return cost;
    };
    m.observability.assign(n, infinite);
    for (int i = n - 1; i >= 0; i--) {
        if (m.observed[i]) {
            m.observability[i] = 0;
            continue;
        }
        for (int g : fanouts[i])
            m.observability[i] = std::min(m.observability[i], add(add(m.observability[g], side(g, i)), 1));
    }

    // easiest fanout first, which steers the path search
    m.fanoutStart.assign(n + 1, 0);
    m.fanout.clear();
    std::vector<std::pair<uint32_t, int>> order;
    for (int i = 0; i < n; i++) {
        order.clear();
        for (int g : fanouts[i])
            order.push_back({add(m.observability[g], side(g, i)), g});
        std::stable_sort(order.begin(), order.end(),
                         [](const std::pair<uint32_t, int>& a, const std::pair<uint32_t, int>& b) { return a.first < b.first; });
        for (auto& o : order)
            m.fanout.push_back(o.second);
        m.fanoutStart[i + 1] = static_cast<int>(m.fanout.size());
    }
}

bool readModel(const std::string& path, Model& m, std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = path + ": cannot open";
        return false;
    }

    std::string line;
    long long lineNumber = 0;
    bool header = false;
    std::vector<std::string> words;
    std::unordered_set<std::string> faultIds;
    m.faninStart.assign(1, 0);

    auto fail = [&](const std::string& message) {
        error = path + ":" + std::to_string(lineNumber) + ": " + message;
        return false;
    };

    while (std::getline(file, line)) {
        lineNumber++;
        if (!line.empty() && line.back() == '\r')
            line.pop_back();
        words.clear();
        size_t i = 0;
        while (i < line.size()) {
            while (i < line.size() && (line[i] == ' ' || line[i] == '\t'))
                i++;
            if (i >= line.size())
                break;
            size_t j = i;
            while (j < line.size() && line[j] != ' ' && line[j] != '\t')
                j++;
            words.push_back(line.substr(i, j - i));
            i = j;
        }
        if (words.empty() || words[0][0] == '#')
            continue;

        if (!header) {
            if (words.size() != 2 || words[0] != "rre-atpg-model" || words[1] != "1")
                return fail("expected header 'rre-atpg-model 1'");
            header = true;
            continue;
        }

        const std::string& record = words[0];
        long long a = 0, b = 0;
        if (record == "node") {
            if (words.size() < 3 || !parseInt(words[1], a))
                return fail("malformed node record");
            if (a != m.nodeCount)
                return fail("node " + words[1] + " out of order, expected " + std::to_string(m.nodeCount));
            int kind = -1;
            for (int k = 0; k < KIND_COUNT; k++)
                if (words[2] == kindNames[k])
                    kind = k;
            if (kind < 0)
                return fail("unknown node kind '" + words[2] + "'");
            int count = static_cast<int>(words.size()) - 3;
            bool ok = true;
            switch (kind) {
            case PI:
            case PPI:
            case TIE0:
            case TIE1:
            case XSRC:
                ok = count == 0;
                break;
            case BUF:
            case INV:
                ok = count == 1;
                break;
            case AND:
            case NAND:
            case OR:
            case NOR:
                ok = count >= 1;
                break;
            case XOR:
            case XNOR:
                ok = count >= 2;
                break;
            case MUX:
                ok = count == 3;
                break;
            }
            if (!ok)
                return fail(std::string("wrong fanin count ") + std::to_string(count) + " for " + kindNames[kind]);
            for (int k = 0; k < count; k++) {
                if (!parseInt(words[3 + k], b))
                    return fail("malformed fanin '" + words[3 + k] + "'");
                if (b >= a)
                    return fail("fanin " + words[3 + k] + " is not an earlier node");
                m.fanin.push_back(static_cast<int>(b));
            }
            m.kind.push_back(static_cast<uint8_t>(kind));
            m.faninStart.push_back(static_cast<int>(m.fanin.size()));
            m.constraint.push_back(-1);
            m.observed.push_back(0);
            m.nodeCount++;
        } else if (record == "constrain") {
            if (words.size() != 3 || !parseInt(words[1], a) || !parseInt(words[2], b) || b > 1)
                return fail("malformed constrain record");
            if (a >= m.nodeCount || m.kind[a] != PI)
                return fail("constrain names node " + words[1] + ", which is not a PI");
            if (m.constraint[a] >= 0)
                return fail("node " + words[1] + " constrained twice");
            m.constraint[a] = static_cast<int8_t>(b);
        } else if (record == "observe") {
            if (words.size() != 3 || !parseInt(words[1], a) || (words[2] != "po" && words[2] != "ppo"))
                return fail("malformed observe record");
            if (a >= m.nodeCount)
                return fail("observe names unknown node " + words[1]);
            m.observes.push_back(static_cast<int>(a));
            m.observeKindPo.push_back(words[2] == "po");
            m.observed[a] = 1;
        } else if (record == "fault") {
            if (words.size() != 4 || !parseInt(words[2], a) || !parseInt(words[3], b) || b > 1)
                return fail("malformed fault record");
            if (a >= m.nodeCount)
                return fail("fault names unknown node " + words[2]);
            if (!faultIds.insert(words[1]).second)
                return fail("fault id " + words[1] + " given twice");
            m.faultId.push_back(words[1]);
            m.faultNode.push_back(static_cast<int>(a));
            m.faultValue.push_back(static_cast<uint8_t>(b));
        } else {
            return fail("unknown record '" + record + "'");
        }
    }
    if (!header) {
        lineNumber = 0;
        return fail("empty file, no header");
    }
    if (m.nodeCount == 0) {
        lineNumber = 0;
        return fail("no nodes");
    }

    m.inputIndex.assign(m.nodeCount, -1);
    for (int i = 0; i < m.nodeCount; i++)
        if (m.kind[i] == PI || m.kind[i] == PPI) {
            m.inputIndex[i] = static_cast<int>(m.inputs.size());
            m.inputs.push_back(i);
        }
    derive(m);
    return true;
}
