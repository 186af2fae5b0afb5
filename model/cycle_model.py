import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bva_model as model  # noqa: E402

LANES = 4
QUEUE_DEPTH = 4
TILE_PERIOD = 3072
MIDDLE = (model.SIZE - 1) / 2
SCAN_CYCLES = 512

# edge RAM read before the first vote, bank write after the last issue, last clear write
FETCH_LATENCY = 2
WRITE_LATENCY = 4
CLEAR_LATENCY = 2


def bank_of(x, y):
    return (y & 1) << 1 | (x & 1)


def vote_banks(word, invert):
    x, y, hx, hy = model.edge_fields(word)
    banks = []
    for vx, vy in model.vote_steps(x, y, hx, hy, invert):
        banks.append(bank_of(vx, vy) if model.inside_tile(vx, vy) else None)
    return banks


class Lane:
    def __init__(self):
        self.banks = None
        self.step = 0

    @property
    def busy(self):
        return self.banks is not None

    @property
    def vote(self):
        return self.banks[self.step]

    def advance(self):
        self.step += 1
        if self.step == model.VOTE_STEPS:
            self.banks = None


def vote_cycles(words, invert=0, lanes=LANES, depth=QUEUE_DEPTH):
    points = [vote_banks(word, invert) for word in words]
    fetched = 0
    lane_list = [Lane() for _ in range(lanes)]
    queues = [0] * 4
    cycles = 0
    stalls = 0
    issued = 0

    while True:
        for lane in lane_list:
            if not lane.busy and fetched < len(points):
                lane.banks = points[fetched]
                lane.step = 0
                fetched += 1
        if not any(lane.busy for lane in lane_list) and not any(queues):
            break

        demand = [0] * 4
        for lane in lane_list:
            if lane.busy and lane.vote is not None:
                demand[lane.vote] += 1

        # room is counted before this cycle's issue, so an issue frees its slot only for the next cycle
        stall = any(demand[bank] > depth - queues[bank] for bank in range(4))
        if stall and not any(queues):
            raise RuntimeError(f"lanes stall for good with every queue empty, demand {demand}")

        for bank in range(4):
            if queues[bank]:
                queues[bank] -= 1
                issued += 1
        if stall:
            stalls += 1
        else:
            for bank in range(4):
                queues[bank] += demand[bank]
            for lane in lane_list:
                if lane.busy:
                    lane.advance()
        cycles += 1

    return {"points": len(words), "votes": issued, "cycles": cycles, "stalls": stalls}


def accumulator_cycles(words, invert=0, lanes=LANES, depth=QUEUE_DEPTH):
    figures = vote_cycles(words, invert, lanes, depth)
    figures["total"] = FETCH_LATENCY + figures["cycles"] + WRITE_LATENCY + SCAN_CYCLES + CLEAR_LATENCY
    figures["margin"] = TILE_PERIOD - figures["total"]
    return figures


def ring_words(points=192, radius=30.5, gradient=400):
    words = []
    for k in range(points):
        angle = 2 * math.pi * k / points
        x = round(MIDDLE + radius * math.cos(angle))
        y = round(MIDDLE + radius * math.sin(angle))
        gx = round(gradient * math.cos(angle))
        gy = round(gradient * math.sin(angle))
        words.append((y, x, model.edge_word(x, y, gx, gy)))
    return [word for _, _, word in sorted(words)]


def case_tiles(directory):
    beats = model.read_beats(os.path.join(directory, "beats.hex"))
    events = model.read_events(os.path.join(directory, "events.hex"))
    return [tile for tile in model.run_stream(beats, events) if tile.analysis is not None]


def row(name, figures):
    share = 100 * figures["margin"] / TILE_PERIOD
    return (f"{name:<24} {figures['points']:>6} {figures['votes']:>6} {figures['stalls']:>6} "
            f"{figures['cycles']:>6} {figures['total']:>6} {figures['margin']:>6} {share:>6.1f}%")


def main():
    parser = argparse.ArgumentParser(description="accumulator cycles of the workload tiles and a ring")
    parser.add_argument("--case", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "workload"))
    parser.add_argument("--lanes", type=int, default=LANES, help="vote lanes, 3 or 4")
    arguments = parser.parse_args()

    print(f"{'tile':<24} {'points':>6} {'votes':>6} {'stalls':>6} {'voting':>6} {'total':>6} {'margin':>6} {'of T':>7}")
    results = []
    for tile in case_tiles(arguments.case):
        figures = accumulator_cycles(tile.analysis.words, tile.config["invert"], lanes=arguments.lanes)
        results.append(figures)
        print(row(f"workload tile {tile.ordinal}", figures))
    ring = accumulator_cycles(ring_words(), lanes=arguments.lanes)
    print(row("ring of 192 points", ring))

    worst = max(results + [ring], key=lambda figures: figures["total"])
    print(f"worst {worst['total']} cycles of {TILE_PERIOD}, margin {worst['margin']} "
          f"({100 * worst['margin'] / TILE_PERIOD:.1f}%)")
    if worst["margin"] < 0:
        print("accumulator exceeds the tile period")
        sys.exit(1)


if __name__ == "__main__":
    main()
