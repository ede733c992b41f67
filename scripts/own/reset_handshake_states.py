#!/usr/bin/env python3
# usage: reset_handshake_states.py ROUNDS
import collections
import sys

# STATE
# The compute side (clk), the register port (hclk) and the six crossings
# between them. Each crossing keeps the value before its last change and
# whether that change came at the source's latest edge, when the receiving
# synchronizer's first stage may still take the old value. The tags are not
# hardware: they mark values sampled, or launched, since the latest compute
# reset began.
FIELDS = [
    "request", "rounds", "alive", "job",
    "ack_first", "ack_sync", "start_first", "start_sync", "start_first_tag", "start_sync_tag",
    "alive_first", "alive_sync", "alive_first_tag", "alive_sync_tag",
    "active_first", "active_sync", "request_first", "request_sync",
    "ack", "start", "start_tag", "busy", "hresetn",
    "old_request", "new_request", "old_alive", "new_alive", "old_job", "new_job",
    "old_ack", "new_ack", "old_start", "old_start_tag", "new_start",
]
INDEX = {name: i for i, name in enumerate(FIELDS)}


def samples(state, name, tag=None):
    values = [(state[INDEX[name]], state[INDEX[tag]] if tag else 0)]
    if state[INDEX["new_" + name]]:
        values.append((state[INDEX["old_" + name]], state[INDEX["old_" + tag]] if tag else 0))
    return values


def launched(after, before, names):
    for name in names:
        after["new_" + name] = int(after[name] != before[name])
        after["old_" + name] = before[name]
    if "start" in names:
        after["old_start_tag"] = before["start_tag"]


# COMPUTE SIDE
# rounds counts the rounds since the internal reset, as the RTL's pair count
# and toggle do together. A violation is returned with the state.
def clk_edges(state, rounds):
    now = dict(zip(FIELDS, state))
    for reset in (0, 1):
        for ack, _ in samples(state, "ack"):
            for start, start_tag in samples(state, "start", "start_tag"):
                for job_end in (0, 1):
                    next_ = dict(now)
                    fault = None
                    next_["ack_first"], next_["ack_sync"] = ack, now["ack_first"]
                    next_["start_first"], next_["start_sync"] = start, now["start_first"]
                    next_["start_first_tag"], next_["start_sync_tag"] = start_tag, now["start_first_tag"]
                    if reset:
                        next_.update(alive=0, rounds=0, job=0, request=0)
                        for tag in ("alive_first_tag", "alive_sync_tag", "start_tag", "old_start_tag",
                                    "start_first_tag", "start_sync_tag"):
                            next_[tag] = 0
                    else:
                        if not now["alive"] and now["ack_sync"] == now["request"]:
                            if now["rounds"] == rounds - 1:
                                next_["alive"] = 1
                                if not now["start_sync_tag"] or now["start_sync"]:
                                    fault = "engine_alive rises before the start request dropped since the reset"
                            else:
                                next_["request"] = 1 - now["request"]
                                next_["rounds"] = now["rounds"] + 1
                        if now["start_sync"] and now["alive"] and not now["job"]:
                            next_["job"] = 1
                            if not now["start_sync_tag"]:
                                fault = "a job is taken on a start request from before the reset"
                        elif now["job"] and job_end and not now["start_sync"]:
                            next_["job"] = 0
                    launched(next_, now, ["request", "alive", "job"])
                    next_["new_ack"] = next_["new_start"] = 0
                    yield tuple(next_[name] for name in FIELDS), fault, f"clk reset={reset}"


# REGISTER PORT
def hclk_edges(state):
    now = dict(zip(FIELDS, state))
    for hresetn in (0, 1):
        for start_command in (0, 1):
            for alive, _ in samples(state, "alive"):
                for request, _ in samples(state, "request"):
                    for active, _ in samples(state, "job"):
                        next_ = dict(now)
                        next_["alive_first"], next_["alive_sync"] = alive, now["alive_first"]
                        next_["alive_first_tag"], next_["alive_sync_tag"] = 1, now["alive_first_tag"]
                        next_["request_first"], next_["request_sync"] = request, now["request_first"]
                        next_["active_first"], next_["active_sync"] = active, now["active_first"]
                        engine_reset = not now["alive_sync"]
                        accept = (start_command and not now["busy"] and not engine_reset and now["hresetn"]
                                  and not now["start"])
                        start = now["start"]
                        if now["active_sync"] or engine_reset:
                            start = 0
                        if accept:
                            start = 1
                        next_["start"] = start
                        if engine_reset and now["alive_sync_tag"]:
                            next_["start_tag"] = 1
                        next_["ack"] = now["request_sync"]
                        if not now["hresetn"]:
                            next_["busy"] = 0
                        elif accept:
                            next_["busy"] = 1
                        elif now["busy"] and (engine_reset or (not now["start"] and not now["active_sync"])):
                            next_["busy"] = 0
                        next_["hresetn"] = hresetn
                        launched(next_, now, ["ack", "start"])
                        next_["new_request"] = next_["new_alive"] = next_["new_job"] = 0
                        yield tuple(next_[name] for name in FIELDS), None, f"hclk hresetn={hresetn} start={start_command}"


# PROGRESS
# With no more resets, no start and no metastable capture, an edge of each
# clock in turn must bring engine_alive high.
def settles(state, rounds, memo, limit=400):
    path = []
    current = state
    for _ in range(limit):
        if current in memo:
            result = memo[current]
            break
        if current[INDEX["alive"]]:
            result = True
            break
        path.append(current)
        values = dict(zip(FIELDS, current))
        for name in ("ack", "start", "request", "alive", "job"):
            values["new_" + name] = 0
        values["hresetn"] = 1
        plain = tuple(values[name] for name in FIELDS)
        after_clk = next(s for s, _, label in clk_edges(plain, rounds) if label == "clk reset=0")
        current = next(s for s, _, label in hclk_edges(after_clk) if label == "hclk hresetn=1 start=0")
    else:
        result = False
    for visited in path:
        memo[visited] = result
    return result


def main():
    if len(sys.argv) != 2:
        print("FAIL reset handshake states: usage reset_handshake_states.py ROUNDS")
        return 1
    rounds = int(sys.argv[1])

    # SEARCH
    # From the state that the power-up reset leaves, every order of the two
    # clocks' edges, every metastable capture and every reset of either domain.
    initial = dict.fromkeys(FIELDS, 0)
    initial["hresetn"] = 1
    start = tuple(initial[name] for name in FIELDS)
    parent = {start: None}
    queue = collections.deque([start])
    while queue:
        state = queue.popleft()
        for successor, fault, label in list(clk_edges(state, rounds)) + list(hclk_edges(state)):
            if successor in parent:
                continue
            parent[successor] = (state, label)
            if fault:
                trace = [label]
                back = state
                while parent[back] is not None:
                    back, step = parent[back]
                    trace.append(step)
                print("trace:", ", ".join(reversed(trace)))
                print(f"FAIL reset handshake states: {rounds} rounds: {fault}, after {len(trace)} edges")
                return 1
            queue.append(successor)

    memo = {}
    stuck = sum(1 for state in parent if not settles(state, rounds, memo))
    if stuck:
        print(f"FAIL reset handshake states: {rounds} rounds: {stuck} states never bring engine_alive high")
        return 1
    print(f"PASS reset handshake states: {rounds} rounds, {len(parent)} states, every start request"
          " taken after the drop that followed the reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
