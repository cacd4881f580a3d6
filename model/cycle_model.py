#!/usr/bin/env python3
# Slice cycle model

import argparse
import copy
import random
import sys
import time
from multiprocessing import Pool

SETS = 128
WAYS = 8
RESIDENT = 512
NODES = 1024
PENDING_FILLS = 16
T1, T2, B1, B2 = 0, 1, 2, 3
NONE = -1

# edges, counted from the lookup's SRAM sample
PREFETCH_ENQUEUE = 2
DECISION_DELAY = 3
READ_LATENCY = 2
FORWARD_WINDOW = 2
PIPELINE_SLOTS = 4
STALL_LIMIT = 2000
READ_FIRST = True

GOAL_HIT = 2.0
GOAL_MISS = 4.0
TOLERANCE = 0.01


class ConfigError(Exception):
    pass


def lg(value):
    return value.bit_length() - 1 if value > 0 else 0


class Entry:
    __slots__ = ("key", "unit", "enqueued", "need_read", "read_at", "need_write", "known", "masked")

    def __init__(self, key, unit, enqueued, need_read, need_write, known):
        self.key = key
        self.unit = unit
        self.enqueued = enqueued
        self.need_read = need_read
        self.read_at = None
        self.need_write = need_write
        self.known = known
        self.masked = False

    def ready(self, now):
        return self.known or (self.read_at is not None and now >= self.read_at + READ_LATENCY)

    def clone(self):
        twin = Entry(self.key, self.unit, self.enqueued, self.need_read, self.need_write, self.known)
        twin.read_at = self.read_at
        twin.masked = self.masked
        return twin


# four single-port SRAMs with a queue each
class Memory:

    def __init__(self, name, depth):
        self.name = name
        self.depth = depth
        self.queues = [[] for _ in range(4)]
        self.staged = [[] for _ in range(4)]
        self.open = {}
        self.forward = {}
        self.reads = 0
        self.writes = 0

    def known(self, key, now):
        entry = self.open.get(key)
        if entry is not None and entry.ready(now):
            return True
        return self.forward.get(key, -1) >= now

    def eligible(self, entry, now):
        if now <= entry.enqueued:
            return False
        if entry.need_read and entry.read_at is None and not entry.known:
            return True
        return entry.need_write and (entry.ready(now) or (entry.masked and not entry.need_read))

    def retire_reads(self, now):
        for queue in self.queues:
            for entry in [e for e in queue if not e.need_write and e.ready(now)]:
                queue.remove(entry)
                del self.open[entry.key]
                self.forward[entry.key] = now + FORWARD_WINDOW

    def add(self, entry):
        if len(self.queues[entry.unit]) < self.depth and not self.staged[entry.unit]:
            self.queues[entry.unit].append(entry)
        else:
            self.staged[entry.unit].append(entry)

    def refill(self, now):
        for unit in range(4):
            staged = self.staged[unit]
            while staged and len(self.queues[unit]) < self.depth:
                entry = staged.pop(0)
                entry.enqueued = now
                self.queues[unit].append(entry)

    def drained(self):
        return not any(self.staged)

    def has_work(self, now):
        return any(self.eligible(e, now) for queue in self.queues for e in queue)

    def service(self, now):
        for queue in self.queues:
            reads = [e for e in queue if not e.need_write and self.eligible(e, now)] if READ_FIRST else []
            for entry in reads + queue:
                if not self.eligible(entry, now):
                    continue
                if entry.need_read and entry.read_at is None and not entry.known:
                    entry.read_at = now
                    self.reads += 1
                else:
                    queue.remove(entry)
                    del self.open[entry.key]
                    if entry.ready(now):
                        self.forward[entry.key] = now + FORWARD_WINDOW
                    self.writes += 1
                break

    def prune(self, now):
        self.forward = {k: v for k, v in self.forward.items() if v >= now}


# replacement policy of one slice, journaled so that a decision that must wait can be undone
class Policy:

    def __init__(self, pend_limit):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.prev = [NONE] * NODES
        self.next = [NONE] * NODES
        self.where = [None] * NODES
        self.member = [NONE] * NODES
        self.head = [NONE] * 4
        self.tail = [NONE] * 4
        self.count = [0] * 4
        self.free = []
        self.scalar = {"p": 0, "w": 0, "g": RESIDENT}
        self.pending = {}
        self.pend_limit = pend_limit
        self.journal = None
        self.intents = []
        self.request_set = 0

    # journal
    def put(self, container, index, value):
        if self.journal is not None:
            old = container[index] if (not isinstance(container, dict) or index in container) else KeyError
            self.journal.append((container, index, old))
        container[index] = value

    def push_free(self, node):
        if self.journal is not None:
            self.journal.append(("push", None, None))
        self.free.append(node)

    def pop_free(self):
        node = self.free.pop()
        if self.journal is not None:
            self.journal.append(("pop", None, node))
        return node

    def begin(self):
        self.journal = []
        self.intents = []

    def undo(self):
        for container, index, old in reversed(self.journal):
            if container == "push":
                self.free.pop()
            elif container == "pop":
                self.free.append(old)
            elif old is KeyError:
                del container[index]
            else:
                container[index] = old
        self.journal = None

    def end(self):
        self.journal = None

    # registers holding a node word
    def register_of(self, node):
        lst = self.member[node]
        if lst == NONE:
            return None
        if self.head[lst] == node:
            return ("h", lst)
        if self.tail[lst] == node:
            return ("t", lst)
        return None

    def directory(self, set_index, way, sram_map):
        kind = "dput" if set_index == self.request_set else "dupd"
        self.intents.append((kind, sram_map(way), set_index))

    # list primitives
    # A decision lists its word accesses as intents (need, needreg, upd, put, load and the register moves) for
    # the slice model to schedule. A tail's next and a head's prev are never read, so they are never written.
    def unlink(self, lst, node):
        before = self.prev[node]
        after = self.next[node]
        if self.head[lst] == node:
            self.intents.append(("needreg", ("h", lst)))
        elif self.tail[lst] == node:
            self.intents.append(("needreg", ("t", lst)))
        else:
            self.intents.append(("need", node, None))
        if before == NONE and after == NONE:
            self.put(self.head, lst, NONE)
            self.put(self.tail, lst, NONE)
            self.intents.append(("clear", ("h", lst)))
            self.intents.append(("clear", ("t", lst)))
        elif before == NONE:
            self.put(self.head, lst, after)
            self.put(self.prev, after, NONE)
            if self.tail[lst] == after:
                self.intents.append(("copy", ("h", lst), ("t", lst)))
            else:
                self.intents.append(("load", after, ("h", lst)))
        elif after == NONE:
            self.put(self.tail, lst, before)
            self.put(self.next, before, NONE)
            if self.head[lst] == before:
                self.intents.append(("copy", ("t", lst), ("h", lst)))
            else:
                self.intents.append(("load", before, ("t", lst)))
        else:
            self.put(self.next, before, after)
            self.put(self.prev, after, before)
            self.intents.append(("upd", before, self.register_of(before)))
            self.intents.append(("upd", after, self.register_of(after)))
        self.put(self.count, lst, self.count[lst] - 1)
        self.put(self.member, node, NONE)
        self.put(self.prev, node, NONE)
        self.put(self.next, node, NONE)

    def push_head(self, lst, node):
        old = self.head[lst]
        self.put(self.member, node, lst)
        self.put(self.prev, node, NONE)
        self.put(self.next, node, old)
        if old == NONE:
            self.put(self.tail, lst, node)
            self.intents.append(("put", node, None))
            self.intents.append(("set", ("t", lst)))
        else:
            self.put(self.prev, old, node)
            self.intents.append(("upd", old, ("h", lst)))
            self.intents.append(("put", node, None))
        self.put(self.head, lst, node)
        self.intents.append(("set", ("h", lst)))
        self.put(self.count, lst, self.count[lst] + 1)

    def free_push(self, node):
        self.put(self.member, node, NONE)
        self.push_free(node)
        self.intents.append(("put", node, None))
        self.intents.append(("set", ("f",)))

    def free_pop(self):
        self.intents.append(("needreg", ("f",)))
        node = self.pop_free()
        if self.free:
            self.intents.append(("load", self.free[-1], ("f",)))
        else:
            self.intents.append(("clear", ("f",)))
        return node

    def named_list(self, rule):
        t1 = self.count[T1]
        if t1 >= 1 and (t1 > self.scalar["p"] or (t1 == self.scalar["p"] and rule == "B2")):
            return T1
        return T2

    def walk(self, lists):
        for lst in lists:
            node = self.tail[lst]
            steps = 0
            while node != NONE:
                if node not in self.pending:
                    return node, lst, steps
                if steps == 0:
                    self.intents.append(("needreg", ("t", lst)))
                else:
                    self.intents.append(("need", node, None))
                node = self.prev[node]
                steps += 1
        return NONE, NONE, 0

    def replace(self, rule):
        named = self.named_list(rule)
        other = T2 if named == T1 else T1
        return self.walk((named, other))

    def lookup(self, set_index, tag):
        for way, entry in enumerate(self.ways[set_index]):
            if entry is not None and entry[1] == tag:
                return way, entry
        return None, None

    def prefetch_node(self, set_index, tag):
        way, entry = self.lookup(set_index, tag)
        if entry is not None:
            return entry[2]
        ways = self.ways[set_index]
        if all(e is not None for e in ways):
            ghosts = [e[2] for e in ways if e[0] in (B1, B2)]
            if ghosts:
                return ghosts[0]
        return NONE

    # decide one request, or return None when it must wait
    def decide(self, set_index, tag, now, fill_delay, sram_map):
        self.request_set = set_index
        way, entry = self.lookup(set_index, tag)
        if entry is not None and entry[0] in (T1, T2):
            lst, _, node = entry
            if lst == T2 and self.head[T2] == node:
                return "T2 hit", 0
            self.unlink(lst, node)
            self.push_head(T2, node)
            if lst == T1:
                self.put(self.ways[set_index], way, (T2, tag, node))
                self.directory(set_index, way, sram_map)
                return "T1 hit", 0
            return "T2 hit", 0

        if len(self.pending) >= self.pend_limit:
            return None

        if entry is not None:
            return self.ghost_hit(set_index, way, entry, now, fill_delay, sram_map)
        return self.miss(set_index, tag, now, fill_delay, sram_map)

    def ghost_hit(self, set_index, way, entry, now, fill_delay, sram_map):
        lst, tag, ghost = entry
        b1 = self.count[B1]
        b2 = self.count[B2]
        if lst == B1:
            step = 1 << max(0, lg(b2) - lg(b1))
            self.put(self.scalar, "p", min(RESIDENT, self.scalar["p"] + step))
        else:
            step = 1 << max(0, lg(b1) - lg(b2))
            self.put(self.scalar, "p", max(0, self.scalar["p"] - step))
        self.unlink(lst, ghost)
        victim, victim_list, steps = self.replace("B1" if lst == B1 else "B2")
        if victim == NONE:
            return None
        self.evict_to_ghost(victim, victim_list, ghost, sram_map)
        self.put(self.ways[set_index], way, (T2, tag, victim))
        self.put(self.where, victim, (set_index, way))
        self.push_head(T2, victim)
        self.directory(set_index, way, sram_map)
        self.put(self.pending, victim, now + fill_delay)
        return "ghost hit", steps

    def evict_to_ghost(self, victim, victim_list, ghost, sram_map):
        victim_set, victim_way = self.where[victim]
        self.unlink(victim_list, victim)
        ghost_list = B1 if victim_list == T1 else B2
        old_tag = self.ways[victim_set][victim_way][1]
        self.put(self.ways[victim_set], victim_way, (ghost_list, old_tag, ghost))
        self.put(self.where, ghost, (victim_set, victim_way))
        self.push_head(ghost_list, ghost)
        self.directory(victim_set, victim_way, sram_map)

    def drop_lru(self, lst, sram_map):
        ghost = self.tail[lst]
        ghost_set, ghost_way = self.where[ghost]
        self.unlink(lst, ghost)
        self.put(self.ways[ghost_set], ghost_way, None)
        self.directory(ghost_set, ghost_way, sram_map)
        return ghost

    def miss(self, set_index, tag, now, fill_delay, sram_map):
        ways = self.ways[set_index]
        way = next((w for w in range(WAYS) if ways[w] is None), None)
        if way is None:
            ghost_ways = [w for w in range(WAYS) if ways[w][0] in (B1, B2)]
            if not ghost_ways:
                return self.set_eviction(set_index, tag, now, fill_delay, sram_map)
            way = ghost_ways[0]
            lst, _, node = ways[way]
            self.unlink(lst, node)
            self.free_push(node)
            self.put(ways, way, None)

        if self.scalar["w"] < RESIDENT:
            node = self.scalar["w"]
            self.put(self.scalar, "w", node + 1)
            self.install(set_index, way, tag, node, now, fill_delay, sram_map)
            return "warm-up miss", 0

        steps = 0
        source = "ghost drop"
        if self.count[T1] + self.count[B1] >= RESIDENT:
            if self.count[B1] > 0:
                ghost = self.drop_lru(B1, sram_map)
            else:
                victim, victim_list, steps = self.walk((T1,))
                if victim == NONE:
                    return None
                victim_set, victim_way = self.where[victim]
                self.unlink(victim_list, victim)
                self.put(self.ways[victim_set], victim_way, None)
                self.directory(victim_set, victim_way, sram_map)
                self.install(set_index, way, tag, victim, now, fill_delay, sram_map)
                return "evicting miss, no ghost", steps
        elif sum(self.count) >= NODES:
            ghost = self.drop_lru(B2, sram_map)
        elif self.free:
            ghost = self.free_pop()
            source = "free ghost node"
        else:
            ghost = self.scalar["g"]
            self.put(self.scalar, "g", ghost + 1)
            source = "free ghost node"

        victim, victim_list, steps = self.replace("MISS")
        if victim == NONE:
            return None
        self.evict_to_ghost(victim, victim_list, ghost, sram_map)
        self.install(set_index, way, tag, victim, now, fill_delay, sram_map)
        return "evicting miss, " + source, steps

    def set_eviction(self, set_index, tag, now, fill_delay, sram_map):
        named = self.named_list("MISS")
        ways = self.ways[set_index]
        free_ways = [w for w in range(WAYS) if ways[w][2] not in self.pending]
        chosen = [w for w in free_ways if ways[w][0] == named] or free_ways
        if not chosen:
            return None
        way = chosen[0]
        lst, _, node = ways[way]
        self.unlink(lst, node)
        self.install(set_index, way, tag, node, now, fill_delay, sram_map)
        return "set eviction", 0

    def install(self, set_index, way, tag, node, now, fill_delay, sram_map):
        self.put(self.ways[set_index], way, (T1, tag, node))
        self.put(self.where, node, (set_index, way))
        self.push_head(T1, node)
        self.directory(set_index, way, sram_map)
        self.put(self.pending, node, now + fill_delay)

    def retire_fills(self, now):
        for frame in [f for f, due in self.pending.items() if due <= now]:
            del self.pending[frame]

    def check(self):
        for lst in range(4):
            node = self.head[lst]
            length = 0
            last = NONE
            while node != NONE:
                if self.member[node] != lst or self.prev[node] != last:
                    raise AssertionError("list %d broken at node %d" % (lst, node))
                last = node
                node = self.next[node]
                length += 1
            if length != self.count[lst] or self.tail[lst] != last:
                raise AssertionError("list %d count or tail wrong" % lst)
        if self.count[T1] + self.count[T2] > RESIDENT or sum(self.count) > NODES:
            raise AssertionError("list sizes out of range")


# lookup pipeline, in-order decisions, directory and node queues
class Slice:

    def __init__(self, policy, depth, fill_delay, one_bank, one_sram, masked=False):
        self.policy = policy
        self.masked = masked
        self.fill_delay = fill_delay
        self.nodes = Memory("node", depth)
        self.dirs = Memory("directory", depth)
        self.bank = (lambda node: 0) if one_bank else (lambda node: node & 3)
        self.sram = (lambda way: 0) if one_sram else (lambda way: way >> 1)
        self.registers = {("h", lst): None for lst in range(4)}
        self.registers.update({("t", lst): None for lst in range(4)})
        self.registers[("f",)] = None
        self.stalls = {"word": 0, "register": 0, "queue": 0, "table": 0}
        self.walk_steps = 0
        self.kinds = {}

    def node_known(self, node, register, registers, now, prefetch, touched):
        if register is not None:
            source = registers[register]
            if source is None or source.ready(now):
                return True
        entry = touched.get(("node", node), self.nodes.open.get(node))
        if entry is not None and entry.ready(now):
            return True
        if self.nodes.forward.get(node, -1) >= now:
            return True
        if prefetch is not None and prefetch[0] == node:
            return prefetch[1] is None or prefetch[1].ready(now)
        return False

    def entry(self, memory, key, unit, commit, touched, counts):
        tag = (memory.name, key)
        if tag in touched:
            return touched[tag]
        found = memory.open.get(key)
        if found is not None:
            if not commit:
                found = found.clone()
            touched[tag] = found
            return found
        counts[(memory.name, unit)] = counts.get((memory.name, unit), 0) + 1
        return None

    def write(self, memory, key, unit, known, now, commit, touched, counts):
        found = self.entry(memory, key, unit, commit, touched, counts)
        masked = self.masked and not known
        if found is not None:
            found.need_write = True
            if known:
                found.known = True
                if found.read_at is None:
                    found.need_read = False
            elif masked and found.need_write and not found.known:
                found.masked = True
            return found
        created = Entry(key, unit, now, not known and not masked, True, known)
        created.masked = masked
        touched[(memory.name, key)] = created
        if commit:
            memory.open[key] = created
            memory.add(created)
        return created

    def read(self, memory, key, unit, now, commit, touched, counts, direct=False):
        tag = (memory.name, key)
        if tag not in touched and key not in memory.open and memory.forward.get(key, -1) >= now:
            return None
        found = self.entry(memory, key, unit, commit, touched, counts)
        if found is not None:
            if not found.known and found.read_at is None:
                found.need_read = True
            return found
        created = Entry(key, unit, now, True, False, False)
        touched[tag] = created
        if commit:
            memory.open[key] = created
            if direct:
                memory.queues[unit].append(created)
            else:
                memory.add(created)
        return created

    def attempt(self, intents, now, prefetch, commit):
        registers = self.registers if commit else dict(self.registers)
        touched = {}
        counts = {}
        for item in intents:
            kind = item[0]
            if kind == "need":
                if not self.node_known(item[1], item[2], registers, now, prefetch, touched):
                    return ("word", item[1])
            elif kind == "needreg":
                source = registers[item[1]]
                if source is not None and not source.ready(now):
                    return ("register", item[1])
            elif kind == "upd":
                node, register = item[1], item[2]
                known = self.node_known(node, register, registers, now, prefetch, touched)
                self.write(self.nodes, node, self.bank(node), known, now, commit, touched, counts)
            elif kind == "put":
                node = item[1]
                self.write(self.nodes, node, self.bank(node), True, now, commit, touched, counts)
            elif kind == "load":
                node, register = item[1], item[2]
                registers[register] = self.read(self.nodes, node, self.bank(node), now, commit, touched, counts)
            elif kind == "copy":
                registers[item[1]] = registers[item[2]]
            elif kind in ("set", "clear"):
                registers[item[1]] = None
            elif kind in ("dput", "dupd"):
                key = (item[1], item[2])
                known = kind == "dput" or self.dirs.known(key, now)
                self.write(self.dirs, key, item[1], known, now, commit, touched, counts)
        if not (self.nodes.drained() and self.dirs.drained()):
            return ("queue", None)
        return None

    def try_decide(self, request, now):
        policy = self.policy
        policy.begin()
        outcome = policy.decide(request["set"], request["tag"], now, self.fill_delay, self.sram)
        if outcome is None:
            policy.undo()
            self.stalls["table"] += 1
            return False
        intents = policy.intents
        blocked = self.attempt(intents, now, request.get("prefetch"), False)
        if blocked is not None:
            policy.undo()
            reason = blocked[0]
            self.stalls[reason] += 1

            # fetch a missing word, then try again
            if reason == "word":
                node = blocked[1]
                unit = self.bank(node)
                if node in self.nodes.open or len(self.nodes.queues[unit]) < self.nodes.depth:
                    self.read(self.nodes, node, unit, now, True, {}, {}, True)
            return False
        self.attempt(intents, now, request.get("prefetch"), True)
        policy.end()
        kind, steps = outcome
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        self.walk_steps += steps
        return True

    def prefetch(self, request, now):
        node = self.policy.prefetch_node(request["set"], request["tag"])
        if node == NONE:
            request["prefetch"] = None
            return True
        register = self.policy.register_of(node)
        if self.node_known(node, register, self.registers, now, None, {}):
            request["prefetch"] = (node, None)
            return True
        unit = self.bank(node)
        if node not in self.nodes.open and len(self.nodes.queues[unit]) >= self.nodes.depth:
            return False
        entry = self.read(self.nodes, node, unit, now, True, {}, {}, True)
        request["prefetch"] = (node, entry)
        return True

    def run(self, stream):
        pipeline = []
        decided = []
        issued = 0
        last_lookup = -2
        last_decision = -1
        now = 0
        while len(decided) < len(stream):
            self.policy.retire_fills(now)
            self.nodes.retire_reads(now)
            self.dirs.retire_reads(now)
            self.nodes.refill(now)
            self.dirs.refill(now)

            # decide the oldest request
            if pipeline:
                head = pipeline[0]
                if now >= head["lookup"] + DECISION_DELAY and now > last_decision:
                    if self.try_decide(head, now):
                        pipeline.pop(0)
                        decided.append(now)
                        last_decision = now
            if now - max(last_decision, 0) > STALL_LIMIT:
                raise ConfigError("no decision for %d cycles at cycle %d" % (STALL_LIMIT, now))

            # prefetch node words of looked-up requests
            for request in pipeline:
                if "prefetch" not in request and now >= request["lookup"] + PREFETCH_ENQUEUE:
                    self.prefetch(request, now)

            # lookup takes all four directory SRAMs
            lookup = False
            if issued < len(stream) and len(pipeline) < PIPELINE_SLOTS:
                if last_lookup != now - 1 or not self.dirs.has_work(now):
                    lookup = True
            if lookup:
                set_index, tag = stream[issued]
                pipeline.append({"set": set_index, "tag": tag, "lookup": now})
                issued += 1
                last_lookup = now
                self.dirs.reads += 4
            else:
                self.dirs.service(now)
            self.nodes.service(now)

            if now % 256 == 0:
                self.nodes.prune(now)
                self.dirs.prune(now)
            now += 1

        # drain the queues so that the backlog counts against the run
        while any(self.nodes.queues) or any(self.dirs.queues) or not self.nodes.drained() or not self.dirs.drained():
            self.nodes.retire_reads(now)
            self.dirs.retire_reads(now)
            self.nodes.refill(now)
            self.dirs.refill(now)
            self.dirs.service(now)
            self.nodes.service(now)
            now += 1
            if now - decided[-1] > STALL_LIMIT:
                raise ConfigError("queues did not drain")
        self.policy.check()
        self.finished = now
        return decided


def open_set(policy, rng):
    sets = [s for s in range(SETS) if None in policy.ways[s]]
    return rng.choice(sets) if sets else None


def new_segment(policy, used, rng, set_choice=None):
    while True:
        set_index = rng.randrange(SETS) if set_choice is None else set_choice
        tag = rng.randrange(512)
        if (set_index, tag) not in used:
            used.add((set_index, tag))
            return set_index, tag


def segment_of(policy, node):
    set_index, way = policy.where[node]
    return set_index, policy.ways[set_index][way][1]


def functional(policy, set_index, tag):
    policy.begin()
    outcome = policy.decide(set_index, tag, 0, 0, lambda way: way >> 1)
    policy.end()
    policy.retire_fills(0)
    return outcome


def prepare(seed, pend_limit):
    rng = random.Random(seed)
    policy = Policy(pend_limit)
    used = set()
    for _ in range(2048):
        functional(policy, *new_segment(policy, used, rng))
    for _ in range(4000):
        choice = rng.random()
        if choice < 0.5:
            functional(policy, *new_segment(policy, used, rng))
        elif choice < 0.8:
            resident = [n for n in range(RESIDENT) if policy.member[n] in (T1, T2)]
            functional(policy, *segment_of(policy, rng.choice(resident)))
        else:
            ghosts = [n for n in range(RESIDENT, NODES) if policy.member[n] in (B1, B2)]
            if ghosts:
                functional(policy, *segment_of(policy, rng.choice(ghosts)))
    return policy, used, rng


PREPARED = {}


def prepared(seed, pend_limit):
    key = (seed, pend_limit)
    if key not in PREPARED:
        PREPARED[key] = prepare(seed, pend_limit)
    policy, used, _ = PREPARED[key]
    return copy.deepcopy(policy), set(used)


def random_node(policy, lists, first, last, rng):
    nodes = [n for n in range(first, last) if policy.member[n] in lists]
    return rng.choice(nodes) if nodes else NONE


def make_stream(pattern, kind, count, policy, used, rng):
    shadow = copy.deepcopy(policy)
    stream = []

    # hit every T1 entry once so that T2 holds the working set
    if pattern == "t2loop":
        for node in range(RESIDENT):
            if shadow.member[node] == T1:
                functional(shadow, *segment_of(shadow, node))

    # from reset: fill T1, move half to T2, then miss until |T1| + |B1| reaches 512
    if kind == "lru":
        shadow = Policy(policy.pend_limit)
        while shadow.scalar["w"] < RESIDENT:
            functional(shadow, *new_segment(shadow, used, rng))
        for node in rng.sample(range(RESIDENT), RESIDENT // 2):
            functional(shadow, *segment_of(shadow, node))
        while shadow.count[T1] + shadow.count[B1] < RESIDENT:
            functional(shadow, *new_segment(shadow, used, rng))

    # settle into the all-miss state of a full directory
    if kind == "own" and pattern != "t2loop":
        for _ in range(1500):
            functional(shadow, *new_segment(shadow, used, rng))

    start = copy.deepcopy(shadow)
    if kind == "hit" and pattern == "t2loop":
        current = shadow.next[shadow.head[T2]]
        for _ in range(count):
            following = shadow.next[current]
            stream.append(segment_of(shadow, current))
            functional(shadow, *stream[-1])
            current = following if following != NONE else shadow.next[shadow.head[T2]]
        return stream, start

    for _ in range(count):
        if kind == "hit":
            segment = segment_of(shadow, random_node(shadow, (T1, T2), 0, RESIDENT, rng))
        elif kind == "ghost":
            segment = segment_of(shadow, random_node(shadow, (B1, B2), RESIDENT, NODES, rng))
        elif kind == "lru":
            segment = new_segment(shadow, used, rng, open_set(shadow, rng))
        else:
            segment = new_segment(shadow, used, rng)
        stream.append(segment)
        functional(shadow, *segment)
    return stream, start


SCENARIOS = {
    "random": ("random banks and ways", False, False),
    "t2loop": ("T2 loop", False, False),
    "onebank": ("one node bank", True, False),
    "onesram": ("one directory SRAM", False, True),
}

KINDS = {
    "hit": ("hit", GOAL_HIT),
    "lru": ("miss, LRU ghost", GOAL_MISS),
    "own": ("miss, set ghost", GOAL_MISS),
    "ghost": ("ghost hit", GOAL_MISS),
}

SEARCH_DEPTHS = (1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 24, 32)


def applies(scenario, kind):
    return scenario != "t2loop" or kind in ("hit", "own")


def measure(job):
    scenario, kind, depth, args = job
    _, one_bank, one_sram = SCENARIOS[scenario]
    count = args.requests if kind == "hit" else args.requests // 2
    policy, used = prepared(args.seed, args.pending)
    rng = random.Random("%d %s %s" % (args.seed, scenario, kind))
    stream, start = make_stream(scenario, kind, count, policy, used, rng)
    slice_model = Slice(start, depth, args.fill_delay, one_bank, one_sram, args.masked)
    try:
        decided = slice_model.run(stream)
    except ConfigError as error:
        return job[:3], None, str(error)
    skip = len(decided) // 5
    interval = (slice_model.finished - decided[skip]) / (len(decided) - 1 - skip)
    detail = {
        "node": (slice_model.nodes.reads + slice_model.nodes.writes) / len(stream),
        "dir": (slice_model.dirs.reads + slice_model.dirs.writes) / len(stream),
        "kinds": slice_model.kinds,
        "stalls": slice_model.stalls,
        "walk": slice_model.walk_steps,
    }
    return job[:3], interval, detail


def parse(argv):
    parser = argparse.ArgumentParser(description="Cycle model of one slice's directory and node-bank traffic.")
    parser.add_argument("--depths", default="2,4,8", help="queue depths of the results table")
    parser.add_argument("--requests", type=int, default=1600, help="requests per hit run; other runs take half")
    parser.add_argument("--pending", type=int, default=PENDING_FILLS, help="pending-fill entries (8 to 32)")
    parser.add_argument("--fill-delay", type=int, default=32, help="cycles from a decision to its fill")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="worker processes (1 or 2)")
    parser.add_argument("--masked", action="store_true",
                        help="assume SRAMs with a write mask, so that a field update needs no read")
    parser.add_argument("--no-search", action="store_true", help="skip the search for the depth that meets each goal")
    args = parser.parse_args(argv)
    try:
        args.depth_list = [int(d) for d in args.depths.split(",")]
    except ValueError:
        parser.error("--depths must be a comma-separated list of integers")
    if any(d < 1 or d > 64 for d in args.depth_list):
        parser.error("queue depths must be 1 to 64")
    if not 8 <= args.pending <= 32:
        parser.error("--pending must be 8 to 32 (the accepted range of PENDING_FILLS)")
    if not 3 <= args.fill_delay <= 1000:
        parser.error("--fill-delay must be 3 to 1000 (a fill retires its entry at a+3 at the earliest)")
    if args.requests < 200:
        parser.error("--requests must be at least 200")
    if args.jobs not in (1, 2):
        parser.error("--jobs must be 1 or 2")
    return args


def run_jobs(jobs, args, pool, results):
    todo = [job + (args,) for job in jobs if job not in results]
    outputs = pool.imap(measure, todo) if pool else map(measure, todo)
    for key, interval, detail in outputs:
        scenario, kind, depth = key
        results[key] = (interval, detail)
        if interval is None:
            print("  %-8s %-6s depth %2d  failed: %s" % (scenario, kind, depth, detail), flush=True)
        else:
            print("  %-8s %-6s depth %2d  %6.3f cycles  %4.1f node and %4.1f directory accesses each"
                  % (scenario, kind, depth, interval, detail["node"], detail["dir"]), flush=True)


def search(scenario, kind, args, pool, results):
    goal = KINDS[kind][1]
    for depth in SEARCH_DEPTHS:
        run_jobs([(scenario, kind, depth)], args, pool, results)
        interval = results[(scenario, kind, depth)][0]
        if interval is not None and interval <= goal + TOLERANCE:
            return depth
    return None


def main(argv):
    args = parse(argv)
    started = time.time()
    jobs = [(s, k, d) for s in SCENARIOS for k in KINDS for d in args.depth_list if applies(s, k)]
    results = {}
    needed = {}
    pool = Pool(args.jobs) if args.jobs > 1 else None
    try:
        print("cycle model: %d runs at depths %s, %d requests a hit run, %d pending entries, fill after %d cycles%s"
              % (len(jobs), args.depths, args.requests, args.pending, args.fill_delay,
                 ", masked writes" if args.masked else ""), flush=True)
        run_jobs(jobs, args, pool, results)
        if not args.no_search:
            print("searching for the depth that meets each goal", flush=True)
            for scenario in SCENARIOS:
                for kind in KINDS:
                    if applies(scenario, kind):
                        needed[(scenario, kind)] = search(scenario, kind, args, pool, results)
    finally:
        if pool:
            pool.close()
            pool.join()

    def cell(key):
        if key not in results:
            return "-"
        interval = results[key][0]
        return "failed" if interval is None else "%.2f" % interval

    print()
    print("cycles per decision, sustained (goals: hit %.1f, miss and ghost hit %.1f)" % (GOAL_HIT, GOAL_MISS))
    header = "%-24s %5s" % ("pattern", "depth") + "".join("%17s" % title for title, _ in KINDS.values())
    print(header)
    print("-" * len(header))
    for scenario, (title, _, _) in SCENARIOS.items():
        for depth in args.depth_list:
            print("%-24s %5d" % (title, depth) + "".join("%17s" % cell((scenario, kind, depth)) for kind in KINDS))
        if needed:
            row = []
            for kind in KINDS:
                if (scenario, kind) not in needed:
                    row.append("-")
                else:
                    row.append(str(needed[(scenario, kind)] or "not reached"))
            print("%-24s %5s" % (title, "goal") + "".join("%17s" % text for text in row))

    print()
    print("model time %.1f s" % (time.time() - started))
    failed = [key for key in jobs if results[key][0] is None]
    if failed:
        print("FAILED: %d runs could not complete" % len(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
