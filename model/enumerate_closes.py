#!/usr/bin/env python3
# Peak close enumeration

import argparse
import itertools
import sys

STRIPS = 36
LANES = 4
BEATS = 9
IDLE = (False, False, 0)


def step(state, value):
    """Advance the peak finder by one strip and return (closes, state)."""
    in_peak, falling, previous = state
    if value == 0:
        return (1 if in_peak else 0), IDLE
    if not in_peak:
        return 0, (True, False, value)
    if value > previous and falling:
        return 1, (True, False, value)
    return 0, (True, falling or value < previous, value)


def build_graph(levels, aborts):
    """Map every (beat, state) node to its successors with the most closes for each."""
    patterns = list(itertools.product(range(levels), repeat=LANES))
    graph = {}
    pending = [(0, IDLE)]
    while pending:
        node = pending.pop()
        if node in graph:
            continue
        beat, state = node
        edges = {}
        starts = [(beat, state, 0)]
        if aborts and beat > 0:
            starts.append((0, IDLE, 1 if state[0] else 0))
        for first_beat, first_state, flush in starts:
            for pattern in patterns:
                closes = flush
                current = first_state
                for value in pattern:
                    count, current = step(current, value)
                    closes += count
                if first_beat == BEATS - 1:
                    closes += 1 if current[0] else 0
                    target = (0, IDLE)
                else:
                    target = (first_beat + 1, current)
                if edges.get(target, -1) < closes:
                    edges[target] = closes
        graph[node] = edges
        pending.extend(target for target in edges if target not in graph)
    return graph


def max_over_beats(graph, span):
    """Return the most closes in span consecutive beats, by the beat index of the first."""
    best = {node: 0 for node in graph}
    for _ in range(span):
        best = {node: max(closes + best[target] for target, closes in edges.items())
                for node, edges in graph.items()}
    by_beat = {}
    for (beat, _), closes in best.items():
        by_beat[beat] = max(by_beat.get(beat, 0), closes)
    return by_beat


def worst_backlog(graph, services, limit=64):
    """Return the largest number of closes still waiting after a cycle's service."""
    start = ((0, IDLE), 0)
    seen = {start}
    pending = [start]
    worst = 0
    while pending:
        node, backlog = pending.pop()
        for target, closes in graph[node].items():
            queued = max(0, backlog + closes - services)
            if queued > limit:
                return None
            worst = max(worst, queued)
            if (target, queued) not in seen:
                seen.add((target, queued))
                pending.append((target, queued))
    return worst


def report(graph, label):
    print(f"{label}: {len(graph)} reachable (beat, state) nodes")
    results = {}
    for span in (1, 2, 3):
        by_beat = max_over_beats(graph, span)
        results[span] = max(by_beat.values())
        detail = " ".join(f"{b}:{by_beat[b]}" for b in sorted(by_beat))
        print(f"  most closes in {span} consecutive beat(s): {results[span]}"
              f" (by first beat {detail})")
    for services in (2, 3):
        backlog = worst_backlog(graph, services)
        shown = "unbounded" if backlog is None else str(backlog)
        print(f"  worst backlog with {services} services per cycle: {shown}")
    return results[1]


def main():
    parser = argparse.ArgumentParser(description="Enumerate peak closes per beat.")
    parser.add_argument("limit", nargs="?", type=int, default=3,
                        help="most closes allowed in one beat")
    parser.add_argument("--levels", type=int, default=4,
                        help="strip values 0 to levels-1")
    args = parser.parse_args()

    print(f"enumerating every window over strip values 0..{args.levels - 1}, "
          f"{LANES} strips a beat, back-to-back windows")
    worst = report(build_graph(args.levels, aborts=False), "complete windows")
    print("adding a start beat at any beat 1 to 8, with the open peak flushed")
    worst = max(worst, report(build_graph(args.levels, aborts=True), "with premature starts"))

    if worst > args.limit:
        print(f"FAIL: {worst} closes in one beat, limit {args.limit}")
        return 1
    print(f"PASS: at most {worst} closes in one beat, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
