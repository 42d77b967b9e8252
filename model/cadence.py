import random
import sys

ENGINES = 4
KERNEL_PERIOD = 32
SKEW = 3
BEATS = 6
NORMALIZER_STAGES = 4
PEAK_STAGES = 1
CYCLES = 10_000
WINDOW = (1024, 9216)


def simulate(queue_depth, divide_interval, whole_kernels=True, seed=1):
    rng = random.Random(seed)
    slip = [0] * ENGINES
    kernel = [0] * ENGINES
    held = [None] * ENGINES
    finish = [rng.randint(0, SKEW) for _ in range(ENGINES)]
    remaining = [0] * ENGINES
    pointer = 0
    arrivals = {}
    queue = []
    next_accept = 0
    figures = {"lost": 0, "stall": 0, "depth": 0, "accepted": 0, "latency": 0}

    for cycle in range(CYCLES):
        # engines finish kernels into their sum buffers
        for engine in range(ENGINES):
            if cycle < finish[engine]:
                continue
            if held[engine] is not None:
                slip[engine] += 1
                figures["stall"] += 1
                finish[engine] += 1
                continue
            held[engine] = cycle
            remaining[engine] = BEATS
            kernel[engine] += 1
            finish[engine] = KERNEL_PERIOD * kernel[engine] + rng.randint(0, SKEW) + slip[engine]

        # round robin, one lag pair a cycle into the two normalizer pipes
        for step in range(ENGINES):
            engine = (pointer + step) % ENGINES
            if held[engine] is None:
                continue
            remaining[engine] -= 1
            pointer = engine if whole_kernels else (engine + 1) % ENGINES
            if remaining[engine] == 0:
                arrivals.setdefault(cycle + 1 + NORMALIZER_STAGES + PEAK_STAGES, []).append(held[engine])
                held[engine] = None
                pointer = (engine + 1) % ENGINES
            break

        # divide takes the queue head first, so a full queue can take an arrival in the same cycle
        if queue and cycle >= next_accept:
            started = queue.pop(0)
            next_accept = cycle + divide_interval
            figures["latency"] = max(figures["latency"], cycle - started)
            if WINDOW[0] <= cycle < WINDOW[1]:
                figures["accepted"] += 1
        for started in arrivals.pop(cycle, []):
            if len(queue) < queue_depth:
                queue.append(started)
            else:
                figures["lost"] += 1
        figures["depth"] = max(figures["depth"], len(queue))

    periods = (WINDOW[1] - WINDOW[0]) / KERNEL_PERIOD
    figures["rate"] = figures["accepted"] / periods
    figures["pass"] = figures["lost"] == 0 and figures["stall"] == 0 and figures["rate"] >= ENGINES - 0.02
    return figures


def report(queue_depth, divide_interval, whole_kernels=True):
    figures = simulate(queue_depth, divide_interval, whole_kernels)
    verdict = "pass" if figures["pass"] else "FAIL"
    arbitration = "kernels" if whole_kernels else "beats"
    print(f"{arbitration}, queue {queue_depth}, divide every {divide_interval}: "
          f"{figures['rate']:.3f} estimates per {KERNEL_PERIOD} cycles, "
          f"queue up to {figures['depth']}, lost {figures['lost']}, engine stall cycles {figures['stall']}, "
          f"latency to divide up to {figures['latency']} cycles, {verdict}")
    return figures["pass"]


def main():
    print(f"{ENGINES} engines at {KERNEL_PERIOD} cycles a kernel, skew {SKEW}, {BEATS} beats a kernel, "
          f"{NORMALIZER_STAGES} normalizer stages, {CYCLES} cycles")
    nominal = report(4, 7)
    report(1, 7)
    report(4, 8)
    slow = report(4, 9)
    report(1, 9)
    report(4, 7, whole_kernels=False)
    report(1, 7, whole_kernels=False)

    smallest = next(depth for depth in range(1, 9) if simulate(depth, 7)["pass"])
    longest = max(interval for interval in range(1, 16) if simulate(4, interval)["pass"])
    print(f"smallest queue at interval 7: {smallest}, longest interval with a queue of 4: {longest}")

    # a model in which a slow divide still passes could not show a fault
    if not nominal or slow:
        print("cadence: FAILED")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
