#!/usr/bin/env python3
# ============================================================================
# arbiter_wait_bound.py : worst wait of a presenting bank at the release arbiter
# ============================================================================
# A search over every state of the release arbiter (rsq_release_arbiter.sv).
# Bank 0 presents line 0 without a break until it is granted; credits, the
# other banks and their lines are free. Prints the most grants to other banks
# before bank 0 is granted. Argument: HOLD_EN (0 or 1), default 1.
import itertools, sys
from collections import defaultdict
sys.setrecursionlimit(1000000)
HOLD = int(sys.argv[1]) if len(sys.argv) > 1 else 1
L = 4                       # line values 0..L-1, bank 0 presents line 0
ABSENT = L

def step(state, release, choices):
    credit, last_grant, last_line, rr, rv, rb, others = state
    present = [True] + [o != ABSENT for o in others]
    line = [0] + [o if o != ABSENT else 0 for o in others]
    start = rb if rv else rr
    order = [(start + k) % 4 for k in range(4)]
    held = [HOLD and last_grant >= 0 and present[b] and line[b] == last_line for b in range(4)]
    grant = -1
    if credit > 0:
        for b in order:
            if present[b] and not held[b]:
                grant = b
                break
    fp = next(b for b in order if present[b])
    if credit > 0:
        rv, rb = held[fp], fp
    if grant >= 0:
        rr = (grant + 1) % 4
        last_line = line[grant]
    credit = credit + release - (1 if grant >= 0 else 0)
    if credit > 4:
        return None, grant
    new_others = []
    for j in range(1, 4):
        o = others[j - 1]
        c = choices[j - 1]
        if j == grant:
            new_others.append(c)            # next entry line or absent
        elif o == ABSENT:
            new_others.append(c)            # may start presenting
        else:
            if c != o:
                return None, grant          # a presented line stays until granted
            new_others.append(o)
    return (credit, grant, last_line, rr, rv, rb, tuple(new_others)), grant

states = []
for credit in range(5):
    for lg in range(-1, 4):
        for ll in range(L):
            for rr in range(4):
                for rv in (0, 1):
                    for rb in range(4):
                        for others in itertools.product(range(L + 1), repeat=3):
                            states.append((credit, lg, ll, rr, rv, rb, others))
index = {s: i for i, s in enumerate(states)}
edges = [[] for _ in states]
for i, s in enumerate(states):
    seen = set()
    for release in (0, 1):
        for choices in itertools.product(range(L + 1), repeat=3):
            n, g = step(s, release, choices)
            if n is None or g == 0:
                continue
            key = (index[n], 1 if g > 0 else 0)
            if key not in seen:
                seen.add(key)
                edges[i].append(key)
print("states", len(states), "edges", sum(map(len, edges)))

# strongly connected components (iterative Tarjan)
n = len(states)
idx = [-1] * n; low = [0] * n; on = [False] * n; comp = [-1] * n
stack = []; counter = 0; ncomp = 0
for root in range(n):
    if idx[root] >= 0:
        continue
    work = [(root, 0)]
    while work:
        v, pos = work.pop()
        if pos == 0:
            idx[v] = low[v] = counter; counter += 1
            stack.append(v); on[v] = True
        recurse = False
        while pos < len(edges[v]):
            w = edges[v][pos][0]; pos += 1
            if idx[w] < 0:
                work.append((v, pos)); work.append((w, 0)); recurse = True; break
            elif on[w]:
                low[v] = min(low[v], idx[w])
        if recurse:
            continue
        if low[v] == idx[v]:
            while True:
                w = stack.pop(); on[w] = False; comp[w] = ncomp
                if w == v: break
            ncomp += 1
        if work:
            u = work[-1][0]
            low[u] = min(low[u], low[v])
starving = [False] * ncomp
for v in range(n):
    for w, weight in edges[v]:
        if weight and comp[v] == comp[w]:
            starving[comp[v]] = True
print("components", ncomp, "with a grant to another bank inside a loop:", sum(starving))
if not any(starving):
    # longest weighted path: Tarjan numbers components in reverse topological order
    best = [0] * ncomp
    members = defaultdict(list)
    for v in range(n):
        members[comp[v]].append(v)
    for c in range(ncomp):
        for v in members[c]:
            for w, weight in edges[v]:
                if comp[w] != c:
                    best[c] = max(best[c], best[comp[w]] + weight)
    print("most grants to other banks before bank 0:", max(best))
