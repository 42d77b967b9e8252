import argparse
import random
import sys
from dataclasses import dataclass, field

ENGINES = 4
POSITIONS = 12
PASS_CYCLES = 16
CROSS_LATENCY = 3
SKEW = 3
NORMALIZER_STAGES = 9
FIT_QUEUE = 4
KERNELS = 48
HOLD_START = 1000


def result_latency(lanes):
    # the sum output counts a pass once its last energy is written, one lag a cycle after the cross products
    return CROSS_LATENCY + lanes


@dataclass
class Beat:
    engine: int
    pair: int


@dataclass
class Engine:
    lanes: int
    start: int
    latency: int = None
    next_pass: int = 0
    results: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    count: int = 0
    reserved: int = 0
    sent: int = 0
    ready_q: bool = False
    port: Beat = None
    stalls: int = 0
    room_lost: bool = False
    room_since: int = 0
    margin: int = None

    def __post_init__(self):
        if self.latency is None:
            self.latency = result_latency(self.lanes)

    def entries(self):
        # two passes of lag sums, and two more at three lanes, where a pair spans two passes
        return 2 * self.lanes + 2 if self.lanes % 2 else 2 * self.lanes

    # reserved counts held entries and those of passes still in the lanes
    def room(self):
        return self.reserved + self.lanes <= self.entries()

    def sending(self):
        return self.ready_q and self.count >= 2

    def due(self, cycle):
        return cycle >= self.start and cycle >= self.next_pass

    # margin is the fewest cycles that room was back before a start that had once lacked it
    def clock(self, cycle, number, ready, send, start):
        if not self.room():
            self.room_lost = True
            self.room_since = cycle + 1
        elif start and self.room_lost:
            waited = cycle - self.room_since
            self.margin = waited if self.margin is None else min(self.margin, waited)
            self.room_lost = False

        self.port = None
        if send:
            self.port = Beat(number, self.sent % 6)
            self.sent += 1
            self.count -= 2
            self.reserved -= 2

        while self.results and self.results[0] <= cycle:
            self.results.pop(0)
            self.count += self.lanes

        # a pass decided in this cycle runs in the next PASS_CYCLES
        if start:
            end = cycle + PASS_CYCLES
            self.reserved += self.lanes
            self.results.append(end + self.latency)
            self.passes.append((cycle, end, end + self.latency))
            self.next_pass = end

        self.ready_q = ready


@dataclass
class Stage:
    main: Beat = None
    skid: Beat = None
    last: int = 1

    def select(self, offers):
        # inputs in turn, and nothing while the skid entry is full
        if self.skid is not None or not any(offers):
            return None
        if all(offers):
            return 1 - self.last
        return offers.index(True)

    def update(self, index, chosen, out_ready):
        if self.main is None or out_ready:
            self.main = self.skid if self.skid is not None else chosen
            self.skid = None
        elif chosen is not None:
            self.skid = chosen
        if index is not None:
            self.last = index


def simulate(lanes, pipes, divide_interval, depth=4, hold=0, seed=1, latency=None):
    rng = random.Random(seed)
    engines = [Engine(lanes, start=rng.randint(0, SKEW), latency=latency) for _ in range(ENGINES)]
    capture = [None] * ENGINES
    buffers = [[] for _ in range(ENGINES)]
    sum_ready = [False] * ENGINES
    columns = [Stage(), Stage()]
    center = Stage()
    half = 0
    pipe = [None] * NORMALIZER_STAGES
    peak_ready = True
    finish_q = None
    queue = []
    divide_free = 0
    estimates = [[] for _ in range(ENGINES)]
    figures = {"overflow": 0, "buffer": 0, "queue": 0}
    limit = 4 * KERNELS * POSITIONS // lanes * PASS_CYCLES

    for cycle in range(limit):
        if min(len(times) for times in estimates) >= KERNELS:
            break

        # engine sum outputs send a pair while their registered ready is high, and a pass starts only
        # on room counted before this cycle's send
        sends = [engine.sending() for engine in engines]
        starts = [engine.due(cycle) and engine.room() for engine in engines]

        # column merges take from the buffers, the center merge from the columns
        column_index = [columns[c].select([bool(buffers[c]), bool(buffers[c + 2])]) for c in range(2)]
        center_index = center.select([columns[0].main is not None, columns[1].main is not None])

        # the normalizer takes a beat in 2 / pipes steps
        advance = pipe[-1] is None or peak_ready
        step = center.main if advance else None
        normalizer_ready = advance and (pipes == 2 or half == 1)
        peak_step = pipe[-1] if peak_ready else None

        # fit queue and divide, which a held result stream stops for a while
        held = HOLD_START <= cycle < HOLD_START + hold
        start = bool(queue) and cycle >= divide_free and not held
        finish_next = None
        if peak_step is not None and peak_step[1] + pipes == POSITIONS:
            finish_next = peak_step[0].engine

        # sum_ready is high only if every beat held for the engine leaves in this cycle
        popped = [column_index[e % 2] == e // 2 for e in range(ENGINES)]
        ready_next = [len(buffers[e]) + (capture[e] is not None) == popped[e] for e in range(ENGINES)]

        # registers
        if start:
            estimates[queue.pop(0)].append(cycle)
            divide_free = cycle + divide_interval
        if finish_q is not None:
            queue.append(finish_q)
        figures["queue"] = max(figures["queue"], len(queue))
        peak_ready = len(queue) + (finish_next is not None) < FIT_QUEUE
        finish_q = finish_next

        if advance:
            position = 2 * step.pair + (half if pipes == 1 else 0) if step is not None else 0
            pipe = [(step, position) if step is not None else None] + pipe[:-1]
            if step is not None and pipes == 1:
                half = 1 - half

        center_chosen = columns[center_index].main if center_index is not None else None
        center.update(center_index, center_chosen, normalizer_ready)
        for c in range(2):
            index = column_index[c]
            chosen = buffers[c + 2 * index].pop(0) if index is not None else None
            columns[c].update(index, chosen, center_index == c)

        for e, engine in enumerate(engines):
            if capture[e] is not None:
                buffers[e].append(capture[e])
            figures["buffer"] = max(figures["buffer"], len(buffers[e]))
            figures["overflow"] += len(buffers[e]) > depth
            capture[e] = engine.port

        for e, engine in enumerate(engines):
            if engine.due(cycle) and not starts[e]:
                engine.stalls += 1
            engine.clock(cycle, e, sum_ready[e], sends[e], starts[e])
            sum_ready[e] = ready_next[e]

    span = sum(times[-1] - times[0] for times in estimates if len(times) > 1)
    steps = sum(len(times) - 1 for times in estimates if len(times) > 1)
    figures["estimate_interval"] = span / steps if steps else float("inf")
    figures["stalls"] = sum(engine.stalls for engine in engines)
    margins = [engine.margin for engine in engines if engine.margin is not None]
    figures["margin"] = min(margins) if margins else None
    # a held result stream only has to lose nothing
    cadence = figures["estimate_interval"] * lanes <= 192 and figures["stalls"] == 0
    figures["pass"] = figures["overflow"] == 0 and (cadence or hold > 0)
    return figures


def report(lanes, pipes, divide_interval, depth=4, hold=0, latency=None):
    figures = simulate(lanes, pipes, divide_interval, depth, hold, latency=latency)
    verdict = "pass" if figures["pass"] else "FAIL"
    held = f", divide held {hold} cycles" if hold else ""
    print(f"{lanes} lanes, {pipes} pipe{'s' if pipes > 1 else ''}, divide every {divide_interval}, "
          f"buffer {depth}{held}: estimate_interval {figures['estimate_interval']:.3f}, "
          f"x lanes {figures['estimate_interval'] * lanes:.1f}, engine stall cycles {figures['stalls']}, "
          f"sum output margin {'none' if figures['margin'] is None else figures['margin']}, "
          f"buffer up to {figures['buffer']}, overflows {figures['overflow']}, "
          f"fit queue up to {figures['queue']}, {verdict}")
    return figures["pass"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result-latency", type=int, metavar="CYCLES",
                        help="cycles from a pass's end to its count in the sum output (default: lanes + 3)")
    latency = parser.parse_args().result_latency

    counted = f"{latency}" if latency is not None else f"lanes + {CROSS_LATENCY}"
    print(f"{ENGINES} engines started within {SKEW} cycles, {KERNELS} kernels each, "
          f"{NORMALIZER_STAGES} normalizer stages, queue of {FIT_QUEUE} ahead of the divide, "
          f"a pass counted {counted} cycles after its end")
    nominal = [report(3, 1, 7, latency=latency), report(4, 2, 7, latency=latency),
               report(6, 2, 7, latency=latency), report(3, 1, 7, hold=500, latency=latency),
               report(6, 2, 7, hold=500, latency=latency)]

    # each of these must fail, or the model could not show a fault
    controls = [report(6, 1, 7, latency=latency), report(6, 2, 9, latency=latency),
                report(6, 2, 7, depth=3, hold=500, latency=latency)]

    if not all(nominal) or any(controls):
        print("cadence: FAILED")
        return 1
    print("cadence: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
