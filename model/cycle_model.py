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
PENDING_FILLS = 8
T1, T2, B1, B2 = 0, 1, 2, 3
NONE = -1

# slice constants of the RTL
DIR_DEPTH = 6
VICTIM_DEPTH = 4
COUNT_QUIET = 2
WALK_STEP = 3
STALL_LIMIT = 3000

GOAL_HIT = 2.0
GOAL_MISS = 4.0
TOLERANCE = 0.005


class ConfigError(Exception):
    pass


def lg(value):
    return value.bit_length() - 1 if value > 0 else 0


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
        self.ops = []
        self.updates = []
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
        self.ops = []
        self.updates = []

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

    # directory way updates, kept in the order the decision unit issues them
    def directory(self, set_index, way, role):
        self.updates.append((role, set_index, way))

    # list primitives, recorded as list operations for the sequencer model
    def unlink(self, lst, node):
        before = self.prev[node]
        after = self.next[node]
        self.ops.append(("unlink", lst, node, before, after, self.head[lst] == node, self.tail[lst] == node))
        if before == NONE and after == NONE:
            self.put(self.head, lst, NONE)
            self.put(self.tail, lst, NONE)
        elif before == NONE:
            self.put(self.head, lst, after)
            self.put(self.prev, after, NONE)
        elif after == NONE:
            self.put(self.tail, lst, before)
            self.put(self.next, before, NONE)
        else:
            self.put(self.next, before, after)
            self.put(self.prev, after, before)
        self.put(self.count, lst, self.count[lst] - 1)
        self.put(self.member, node, NONE)
        self.put(self.prev, node, NONE)
        self.put(self.next, node, NONE)

    def push_head(self, lst, node):
        old = self.head[lst]
        self.ops.append(("push", lst, node, old))
        self.put(self.member, node, lst)
        self.put(self.prev, node, NONE)
        self.put(self.next, node, old)
        if old == NONE:
            self.put(self.tail, lst, node)
        else:
            self.put(self.prev, old, node)
        self.put(self.head, lst, node)
        self.put(self.count, lst, self.count[lst] + 1)

    def free_push(self, node):
        self.ops.append(("free push", node))
        self.put(self.member, node, NONE)
        self.push_free(node)

    def free_pop(self):
        node = self.pop_free()
        self.ops.append(("free pop", node, self.free[-1] if self.free else NONE))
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

    # node that the request would unlink from the middle of a list, known at L3
    def prefetch_node(self, set_index, tag):
        way, entry = self.lookup(set_index, tag)
        if entry is not None:
            return entry[2]
        ways = self.ways[set_index]
        if None not in ways:
            ghosts = [e[2] for e in ways if e[0] in (B1, B2)]
            if ghosts:
                return ghosts[0]
        return NONE

    # decide one request, or return None when it must wait
    def decide(self, set_index, tag, now, fill_delay):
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
                self.directory(set_index, way, "own")
                return "T1 hit", 0
            return "T2 hit", 0

        if len(self.pending) >= self.pend_limit:
            return None

        if entry is not None:
            return self.ghost_hit(set_index, way, entry, now, fill_delay)
        return self.miss(set_index, tag, now, fill_delay)

    def ghost_hit(self, set_index, way, entry, now, fill_delay):
        lst, tag, ghost = entry
        b1 = self.count[B1]
        b2 = self.count[B2]
        if lst == B1:
            step = 1 << max(0, lg(b2) - lg(b1))
            self.put(self.scalar, "p", min(RESIDENT, self.scalar["p"] + step))
        else:
            step = 1 << max(0, lg(b1) - lg(b2))
            self.put(self.scalar, "p", max(0, self.scalar["p"] - step))
        victim, victim_list, steps = self.replace("B1" if lst == B1 else "B2")
        if victim == NONE:
            return None
        self.unlink(lst, ghost)
        self.evict_to_ghost(victim, victim_list, ghost)
        self.put(self.ways[set_index], way, (T2, tag, victim))
        self.put(self.where, victim, (set_index, way))
        self.push_head(T2, victim)
        self.directory(set_index, way, "own")
        self.put(self.pending, victim, now + fill_delay)
        return "ghost hit", steps

    def evict_to_ghost(self, victim, victim_list, ghost):
        victim_set, victim_way = self.where[victim]
        self.unlink(victim_list, victim)
        ghost_list = B1 if victim_list == T1 else B2
        old_tag = self.ways[victim_set][victim_way][1]
        self.put(self.ways[victim_set], victim_way, (ghost_list, old_tag, ghost))
        self.put(self.where, ghost, (victim_set, victim_way))
        self.push_head(ghost_list, ghost)
        self.directory(victim_set, victim_way, "victim")

    def drop_lru(self, lst):
        ghost = self.tail[lst]
        ghost_set, ghost_way = self.where[ghost]
        self.unlink(lst, ghost)
        self.put(self.ways[ghost_set], ghost_way, None)
        self.directory(ghost_set, ghost_way, "drop")
        return ghost

    def miss(self, set_index, tag, now, fill_delay):
        ways = self.ways[set_index]
        way = next((w for w in range(WAYS) if ways[w] is None), None)
        if way is None:
            ghost_ways = [w for w in range(WAYS) if ways[w][0] in (B1, B2)]
            if not ghost_ways:
                return self.set_eviction(set_index, tag, now, fill_delay)
            way = ghost_ways[0]
            lst, _, node = ways[way]
            self.unlink(lst, node)
            self.free_push(node)
            self.put(ways, way, None)

        if self.scalar["w"] < RESIDENT:
            node = self.scalar["w"]
            self.put(self.scalar, "w", node + 1)
            self.install(set_index, way, tag, node, now, fill_delay)
            return "warm-up miss", 0

        steps = 0
        if self.count[T1] + self.count[B1] >= RESIDENT:
            if self.count[B1] > 0:
                ghost = self.drop_lru(B1)
            else:
                victim, victim_list, steps = self.walk((T1,))
                if victim == NONE:
                    return None
                victim_set, victim_way = self.where[victim]
                self.unlink(victim_list, victim)
                self.put(self.ways[victim_set], victim_way, None)
                self.directory(victim_set, victim_way, "victim")
                self.install(set_index, way, tag, victim, now, fill_delay)
                return "evicting miss", steps
        elif sum(self.count) >= NODES:
            ghost = self.drop_lru(B2)
        elif self.free:
            ghost = self.free_pop()
        else:
            ghost = self.scalar["g"]
            self.put(self.scalar, "g", ghost + 1)

        victim, victim_list, steps = self.replace("MISS")
        if victim == NONE:
            return None
        self.evict_to_ghost(victim, victim_list, ghost)
        self.install(set_index, way, tag, victim, now, fill_delay)
        return "evicting miss", steps

    def set_eviction(self, set_index, tag, now, fill_delay):
        named = self.named_list("MISS")
        ways = self.ways[set_index]
        free_ways = [w for w in range(WAYS) if ways[w][2] not in self.pending]
        chosen = [w for w in free_ways if ways[w][0] == named] or free_ways
        if not chosen:
            return None
        way = chosen[0]
        lst, _, node = ways[way]
        self.unlink(lst, node)
        self.install(set_index, way, tag, node, now, fill_delay)
        return "set eviction", 0

    def install(self, set_index, way, tag, node, now, fill_delay):
        self.put(self.ways[set_index], way, (T1, tag, node))
        self.put(self.where, node, (set_index, way))
        self.push_head(T1, node)
        self.directory(set_index, way, "own")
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


# one decision's list work as the sequencer executes it in one cycle
class Bundle:

    def __init__(self, ops, fetch, lists, free_op):
        self.ops = ops
        self.fetch = fetch
        self.lists = lists
        self.free_op = free_op
        self.word_ready = None


# node bank queue entry, one a node
class Update:
    __slots__ = ("node", "whole", "read_at")

    def __init__(self, node, whole):
        self.node = node
        self.whole = whole
        self.read_at = None


# lookup pipeline, decision stage, list-update sequencer, node banks and directory SRAMs of one slice
class Slice:

    def __init__(self, policy, args, one_bank, one_sram):
        self.policy = policy
        self.depth = args.depth
        self.bundle_depth = args.bundles
        self.intake = args.intake
        self.fill_range = args.fill_range
        self.fill_rng = random.Random(args.seed)
        self.plain_own = args.plain_own
        self.read_ahead = args.read_ahead
        self.bank = (lambda node: 0) if one_bank else (lambda node: node & 3)
        self.sram = (lambda set_index, way: 0) if one_sram else (lambda set_index, way: (way + set_index) & 3)

        # node banks
        self.queues = [[] for _ in range(4)]
        self.buffers = [[], []]
        self.fresh = []
        self.rmw = [None] * 4
        self.copy_reads = []
        self.tail_ready = [0] * 4
        # read-ahead word of each tail's predecessor: [node, cycle from which it is held, or None while unread]
        self.ahead = [[policy.prev[policy.tail[lst]] if policy.tail[lst] != NONE else NONE, 0] for lst in range(4)]
        self.ahead_taken = 0
        self.ahead_missed = 0
        self.free_ready = 0
        self.head_known = [policy.head[lst] != NONE for lst in range(4)]
        self.bundles = []
        self.prefetch = None
        self.slot_owner = None

        # directory SRAMs: entries of [role, read_at, record]
        self.dir_queues = [[] for _ in range(4)]
        self.records = []

        self.node_accesses = 0
        self.dir_accesses = 0
        self.stalls = {}
        self.kinds = {}
        self.max_queue = 0
        self.max_bundles = 0
        self.finished = 0

    def stall(self, reason):
        self.stalls[reason] = self.stalls.get(reason, 0) + 1

    # turn the policy's list operations into bank accesses, in order
    def make_bundle(self, ops, prefetched):
        policy = self.policy
        updates = {}
        copies = []
        fetch = None
        lists = set()
        free_op = False

        def update(node, whole):
            if node in updates:
                updates[node] = updates[node] or whole
            else:
                updates[node] = whole

        head_before = list(self.head_now)
        ops = list(ops)
        pushed_free = [op[1] for op in ops if op[0] == "free push"]
        if any(op[0] == "free pop" and op[1] in pushed_free for op in ops):
            ops = [op for op in ops if op[0] not in ("free push", "free pop")]
        for op in ops:
            if op[0] == "unlink":
                _, lst, node, before, after, was_head, was_tail = op
                lists.add(lst)
                if not was_tail and not (was_head and self.head_known[lst]):
                    fetch = node
                if before != NONE and not was_tail:
                    if not (before == self.head_now[lst] and self.head_known[lst]):
                        update(before, False)
                if after != NONE:
                    update(after, False)
                if was_tail and before != NONE and not (before == self.head_now[lst] and self.head_known[lst]):
                    copies.append(("tail", lst, before))
                if was_head:
                    self.head_known[lst] = False
                self.head_now[lst] = after if was_head else self.head_now[lst]
            elif op[0] == "push":
                _, lst, node, old = op
                lists.add(lst)
                if old != NONE:
                    update(old, self.head_known[lst])
                self.head_known[lst] = True
                self.head_now[lst] = node
            elif op[0] == "free push":
                free_op = True
                update(op[1], True)
            else:
                free_op = True
                if op[2] != NONE:
                    copies.append(("free", None, op[2]))
        bundle = Bundle(ops, fetch, lists, free_op)
        bundle.free_pop = any(op[0] == "free pop" for op in ops)
        bundle.updates = updates
        bundle.copies = copies
        bundle.head_before = head_before
        bundle.unlinks = [sum(1 for op in ops if op[0] == "unlink" and op[1] == lst) for lst in range(4)]
        bundle.tail_prev = [policy.prev[policy.tail[lst]] if policy.tail[lst] != NONE else NONE for lst in range(4)]
        if fetch is not None and prefetched is not None and prefetched[0] == fetch and prefetched[1] is not None:
            bundle.word_ready = prefetched[1]
        return bundle

    # words held in registers need no read
    def held(self, node):
        lst = self.policy.member[node]
        if lst == NONE:
            return False
        return self.policy.tail[lst] == node or (self.policy.head[lst] == node and self.head_known[lst])

    def tail_stable(self, lst, now):
        if now < self.tail_ready[lst]:
            return False
        return not any(lst in bundle.lists for bundle in self.bundles)

    # The held predecessor serves a tail that leaves when no part of this bundle changes it. A read of it that
    # arrives in the bundle's cycle serves as well.
    def ahead_usable(self, bundle, lst, node, now):
        ahead_node, held_from = self.ahead[lst]
        if ahead_node != node or held_from is None or held_from > now + 1:
            return False
        return node != bundle.head_before[lst] and bundle.unlinks[lst] == 1

    # follow a new predecessor: read it after a taken word at once, after a tail read once the tail is held,
    # and otherwise after the tail's own second read
    def retarget(self, lst, target, now, taken, read):
        if self.ahead[lst][0] == target and not taken:
            return
        self.copy_reads = [item for item in self.copy_reads if not (item[0] == "ahead" and item[1] == lst)]
        if target == NONE:
            self.ahead[lst] = [NONE, 0]
            return
        self.ahead[lst] = [target, None]
        if read:
            self.copy_reads.append(["ahead", lst, target, None])
        else:
            self.copy_reads.append(["ahead", lst, target, now + (1 if taken else 4)])

    def free_stable(self, now):
        return now >= self.free_ready and not any(bundle.free_op for bundle in self.bundles)

    @staticmethod
    def pops_free(ops):
        pushed = [op[1] for op in ops if op[0] == "free push"]
        return any(op[0] == "free pop" and op[1] not in pushed for op in ops)

    def dir_room(self, count):
        return all(len(queue) <= DIR_DEPTH - count for queue in self.dir_queues)

    # decision stage: returns True when the request at L3 is decided
    def try_decide(self, request, now, last_decision):
        policy = self.policy
        if len(self.bundles) >= self.bundle_depth:
            self.stall("bundle queue full")
            return False
        head_now = list(policy.head)
        policy.begin()
        outcome = policy.decide(request["set"], request["tag"], now, self.fill_rng.randint(*self.fill_range))
        if outcome is None:
            policy.undo()
            self.stall("pending table or set all pending")
            return False
        kind, steps = outcome
        ops = policy.ops
        dir_updates = sorted(policy.updates, key=lambda item: ("own", "victim", "drop").index(item[0]))

        # misses and ghost hits read the counts and the list tails
        reason = None
        if kind not in ("T1 hit", "T2 hit"):
            if now - last_decision <= COUNT_QUIET:
                reason = "counts settling"
            elif not self.dir_room(3):
                reason = "directory queue room"
            elif len(self.records) >= VICTIM_DEPTH:
                reason = "victim queue"
            elif kind != "warm-up miss" and not (self.tail_stable(T1, now) and self.tail_stable(T2, now)):
                reason = "resident tail moving"
            elif any(op[0] == "unlink" and op[6] and op[1] in (B1, B2) and not self.tail_stable(op[1], now)
                     for op in ops):
                reason = "ghost tail moving"
            elif self.pops_free(ops) and not self.free_stable(now):
                reason = "free stack moving"
            elif steps > 0 and (self.bundles or request.get("walk_until", now + 1) > now):
                if self.bundles:
                    reason = "walk waits for the sequencer"
                else:
                    request.setdefault("walk_until", now + WALK_STEP * steps)
                    if request["walk_until"] > now:
                        reason = "walk"
        elif kind == "T1 hit" and not self.dir_room(1):
            reason = "directory queue room"
        if reason is not None:
            policy.undo()
            self.stall(reason)
            return False
        policy.end()

        self.head_now = head_now
        bundle = self.make_bundle(ops, self.prefetch)
        bundle.decided = now
        self.bundles.append(bundle)
        self.max_bundles = max(self.max_bundles, len(self.bundles))
        self.kinds[kind] = self.kinds.get(kind, 0) + 1

        # directory updates and the victim record
        record = None
        if kind not in ("T1 hit", "T2 hit"):
            record = {"ready": kind in ("warm-up miss", "set eviction")}
            self.records.append(record)
        for role, set_index, way in dir_updates:
            plain = self.plain_own and role == "own"
            self.dir_queues[self.sram(set_index, way)].append([role, "plain" if plain else None,
                                                    record if role == "victim" else None, now + 2])

        # The slot's request stays registered through the decision cycle, so a read that it starts there is kept
        # and serves the bundle, as in the RTL.
        self.slot_owner = bundle
        return True

    # run the oldest bundle when its words are held and the staging registers can take its updates
    def execute(self, now):
        if not self.bundles:
            return
        bundle = self.bundles[0]
        if now <= bundle.decided:
            return
        if bundle.fetch is not None and (bundle.word_ready is None or now < bundle.word_ready):
            self.stall("sequencer: word not yet read")
            return
        for op in bundle.ops:
            if op[0] == "unlink" and op[6] and now < self.tail_ready[op[1]]:
                self.stall("sequencer: tail not yet read")
                return
            if op[0] == "free pop" and bundle.free_pop and now < self.free_ready:
                self.stall("sequencer: free stack not yet read")
                return
        # a bundle needs one of the two staging buffers empty at the start of its cycle
        if self.buffers[0] and self.buffers[1]:
            self.stall("sequencer: staging busy")
            return
        self.bundles.pop(0)
        self.fresh = [Update(node, whole) for node, whole in bundle.updates.items()]
        taken = set()
        read = set()
        for kind, lst, node in bundle.copies:
            if kind == "tail" and self.read_ahead:
                if self.ahead_usable(bundle, lst, node, now):
                    # the held predecessor becomes the tail word at the next edge
                    self.tail_ready[lst] = now + 2
                    self.ahead_taken += 1
                    taken.add(lst)
                    continue
                self.ahead_missed += 1
                read.add(lst)
            self.copy_reads.append([kind, lst, node, now])
            if kind == "tail":
                self.tail_ready[lst] = 1 << 60
            else:
                self.free_ready = 1 << 60
        if self.read_ahead:
            for lst in bundle.lists:
                self.retarget(lst, bundle.tail_prev[lst], now, lst in taken, lst in read)

    # one access per node bank
    def banks(self, now):
        busy = [False] * 4
        for bank in range(4):
            if self.rmw[bank] is not None:
                self.queues[bank].remove(self.rmw[bank])
                self.rmw[bank] = None
                busy[bank] = True
                self.node_accesses += 1
        order = ("tail", "ahead", "free")
        for item in sorted(self.copy_reads, key=lambda entry: order.index(entry[0])):
            kind, lst, node, earliest = item
            if earliest is None or earliest > now:
                continue
            bank = self.bank(node)
            if not busy[bank]:
                busy[bank] = True
                self.node_accesses += 1
                self.copy_reads.remove(item)
                if kind == "tail":
                    self.tail_ready[lst] = now + 2
                    # the predecessor is read once the tail word is held and compared
                    for waiting in self.copy_reads:
                        if waiting[0] == "ahead" and waiting[1] == lst and waiting[3] is None:
                            waiting[3] = now + 3
                elif kind == "ahead":
                    self.ahead[lst][1] = now + 2
                else:
                    self.free_ready = now + 2

        # a bundle reads its word from the cycle after its decision, once it is queued
        for bundle in self.bundles:
            if bundle.fetch is not None and bundle.word_ready is None and now > bundle.decided:
                bank = self.bank(bundle.fetch)
                if not busy[bank]:
                    busy[bank] = True
                    self.node_accesses += 1
                    bundle.word_ready = now + 2

        # the word at L3 goes after the other reads and ahead of the bank queue's head
        slot = self.prefetch
        if slot is not None and slot[1] is None and slot[2] <= now:
            bank = self.bank(slot[0])
            if not busy[bank]:
                busy[bank] = True
                self.node_accesses += 1
                slot[1] = now + 2
                owner = self.slot_owner
                if owner is not None and owner.fetch == slot[0] and owner.word_ready is None:
                    owner.word_ready = now + 2

        # drop the request of a decided bundle
        if self.slot_owner is not None:
            self.prefetch = None
            self.slot_owner = None

        for bank in range(4):
            if busy[bank] or not self.queues[bank]:
                continue
            head = self.queues[bank][0]
            busy[bank] = True
            self.node_accesses += 1
            if head.whole:
                self.queues[bank].pop(0)
            else:
                self.rmw[bank] = head

    # staged updates of the older buffer fold into the entry of their node or take a new entry
    def drain(self):
        older = self.buffers[0]
        was_busy = bool(older)

        # the newer buffer moves down in the same cycle only when the older one surely drains
        sure = True
        for bank in range(4):
            mine = [u for u in older if self.bank(u.node) == bank]
            if not mine:
                continue
            queue = self.queues[bank]
            at_head = any(queue and u.node == queue[0].node and queue[0].whole for u in mine)
            if len(mine) > self.intake or len(queue) >= self.depth or at_head:
                sure = False
        for bank in range(4):
            taken = 0
            mine = [u for u in older if self.bank(u.node) == bank]
            while mine and taken < self.intake:
                update = mine[0]
                match = [e for e in self.queues[bank] if e.node == update.node]
                # a whole word at the queue head may be written in this cycle, so nothing folds into it
                if match and match[0] is self.queues[bank][0] and match[0].whole:
                    break
                if match:
                    match[0].whole = match[0].whole or update.whole
                elif len(self.queues[bank]) < self.depth:
                    self.queues[bank].append(update)
                else:
                    break
                mine.pop(0)
                older.remove(update)
                taken += 1
            self.max_queue = max(self.max_queue, len(self.queues[bank]))

        # otherwise the newer buffer becomes the older in the cycle after the older one has drained
        if was_busy and not sure:
            if self.fresh:
                self.buffers[1] = self.fresh
                self.fresh = []
            return
        if not self.buffers[0] and self.buffers[1]:
            self.buffers = [self.buffers[1], []]
        if self.fresh:
            self.buffers[0 if not self.buffers[0] else 1] = self.fresh
            self.fresh = []

    # directory: a lookup takes all four SRAMs; a read-modify-write reads and writes the read word in the next
    # cycle, or later from the capture register when a lookup takes that cycle; a plain write of the request's
    # own word needs no read
    def directory(self, now, lookup):
        if lookup:
            self.dir_accesses += 4
            return
        for queue in self.dir_queues:
            if not queue or queue[0][3] > now:
                continue
            head = queue[0]
            if head[1] == "plain" or (head[1] is not None and head[1] + 1 <= now):
                queue.pop(0)
                self.dir_accesses += 1
                if head[2] is not None:
                    head[2]["ready"] = True
            elif head[1] is None:
                head[1] = now
                self.dir_accesses += 1

    def run(self, stream):
        l1 = None
        sample = None
        l2 = None
        l3 = None
        issued = 0
        decided = []
        last_decision = -100
        now = 0
        while len(decided) < len(stream):
            self.policy.retire_fills(now)

            # victim records leave in decision order
            if self.records and self.records[0]["ready"]:
                self.records.pop(0)

            self.execute(now)

            # decision at L3
            fired = False
            if l3 is not None:
                if self.prefetch is None:
                    node = self.policy.prefetch_node(l3["set"], l3["tag"])
                    if node != NONE and not self.held(node):
                        # the request is registered, so the read starts in the next cycle
                        self.prefetch = [node, None, now + 1]
                if self.try_decide(l3, now, last_decision):
                    decided.append(now)
                    last_decision = now
                    fired = True
            if now - max(last_decision, 0) > STALL_LIMIT:
                raise ConfigError("no decision for %d cycles at cycle %d" % (STALL_LIMIT, now))

            # lookup pipeline as the RTL: one lookup every other cycle, L2 moves into an empty L3
            lookup = l1 is not None and sample is None and (l2 is None or l3 is None)
            advance = l2 is not None and l3 is None
            next_l3 = l2 if advance else (None if fired else l3)
            next_l2 = sample if sample is not None else (None if advance else l2)
            next_sample = l1 if lookup else None
            next_l1 = l1
            if lookup or l1 is None:
                next_l1 = None
                if issued < len(stream):
                    next_l1 = {"set": stream[issued][0], "tag": stream[issued][1]}
                    issued += 1
            self.directory(now, lookup)
            self.banks(now)
            self.drain()
            l1, sample, l2, l3 = next_l1, next_sample, next_l2, next_l3
            now += 1

        # the drain of the sequencer counts against the run
        while self.bundles or any(self.queues) or any(self.buffers) or self.fresh or self.copy_reads:
            self.execute(now)
            self.banks(now)
            self.drain()
            now += 1
            if now - decided[-1] > STALL_LIMIT:
                raise ConfigError("sequencer did not drain")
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
    outcome = policy.decide(set_index, tag, 0, 0)
    policy.end()
    policy.retire_fills(0)
    return outcome


def random_node(policy, lists, first, last, rng):
    nodes = [n for n in range(first, last) if policy.member[n] in lists]
    return rng.choice(nodes) if nodes else NONE


# mixed traffic after reset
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
    return policy, used


# the testbench's power-virus preparation: warm, hits over half the slice, then misses that leave B1 ghosts
def prepare_virus(seed, pend_limit):
    rng = random.Random(seed + 1000)
    policy = Policy(pend_limit)
    used = set()
    for set_index in range(SETS):
        for _ in range(4):
            functional(policy, *new_segment(policy, used, rng, set_index))
    for _ in range(400):
        functional(policy, *segment_of(policy, random_node(policy, (T1, T2), 0, RESIDENT, rng)))
    for _ in range(200):
        functional(policy, *new_segment(policy, used, rng))
    return policy, used


# the testbench's workload preparation: four misses a set in set order, then 800 hits
def prepare_workload(seed, pend_limit):
    rng = random.Random(seed + 2000)
    policy = Policy(pend_limit)
    used = set()
    for round_index in range(4):
        for set_index in range(SETS):
            functional(policy, *new_segment(policy, used, rng, set_index))
    for _ in range(800):
        functional(policy, *segment_of(policy, random_node(policy, (T1, T2), 0, RESIDENT, rng)))
    return policy, used


PREPARERS = {"random": prepare, "virus": prepare_virus, "workload": prepare_workload}
PREPARED = {}


def prepared(seed, pend_limit, kind):
    key = (seed, pend_limit, kind)
    if key not in PREPARED:
        PREPARED[key] = PREPARERS[kind](seed, pend_limit)
    policy, used = PREPARED[key]
    return copy.deepcopy(policy), set(used)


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

    # the testbench's miss run: fresh segments to the sets in turn
    if pattern == "workload":
        for index in range(count):
            stream.append(new_segment(shadow, used, rng, index % SETS))
            functional(shadow, *stream[-1])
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
    "virus": ("power virus", False, False),
    "workload": ("workload run's misses", False, False),
    "onebank": ("one node bank", True, False),
    "onesram": ("one directory SRAM", False, True),
}

KINDS = {
    "hit": ("hit", GOAL_HIT),
    "lru": ("miss, LRU ghost", GOAL_MISS),
    "own": ("miss, set ghost", GOAL_MISS),
    "ghost": ("ghost hit", GOAL_MISS),
}

SEARCH_DEPTHS = (1, 2, 3, 4, 6, 8, 12, 16)


def applies(scenario, kind):
    if scenario == "t2loop":
        return kind in ("hit", "own")
    if scenario == "virus":
        return kind == "ghost"
    if scenario == "workload":
        return kind == "own"
    return True


def measure(job):
    scenario, kind, depth, args = job
    _, one_bank, one_sram = SCENARIOS[scenario]
    count = args.requests if kind == "hit" else args.requests // 2
    policy, used = prepared(args.seed, args.pending, scenario if scenario in PREPARERS else "random")
    rng = random.Random("%d %s %s" % (args.seed, scenario, kind))
    stream, start = make_stream(scenario, kind, count, policy, used, rng)
    run_args = copy.copy(args)
    run_args.depth = depth
    slice_model = Slice(start, run_args, one_bank, one_sram)
    try:
        decided = slice_model.run(stream)
    except ConfigError as error:
        return job[:3], None, str(error)
    skip = len(decided) // 5
    interval = (decided[-1] - decided[skip]) / (len(decided) - 1 - skip)
    detail = {
        "node": slice_model.node_accesses / len(stream),
        "dir": slice_model.dir_accesses / len(stream),
        "queue": slice_model.max_queue,
        "drain": slice_model.finished - decided[-1],
        "bundles": slice_model.max_bundles,
        "stalls": slice_model.stalls,
        "kinds": slice_model.kinds,
        "ahead": (slice_model.ahead_taken, slice_model.ahead_missed),
    }
    return job[:3], interval, detail


def parse(argv):
    parser = argparse.ArgumentParser(description="Cycle model of one slice's lookup, decision, list-update "
                                                 "sequencer, node banks and directory SRAMs.")
    parser.add_argument("--depths", default="4,8", help="node bank queue depths of the results table")
    parser.add_argument("--bundles", type=int, default=4, help="bundle queue depth of the sequencer")
    parser.add_argument("--intake", type=int, default=1, help="staged updates a bank queue takes a cycle")
    parser.add_argument("--requests", type=int, default=1600, help="requests per hit run; other runs take half")
    parser.add_argument("--pending", type=int, default=PENDING_FILLS, help="pending-fill entries (8 to 32)")
    parser.add_argument("--fill-delay", default="32",
                        help="cycles from a decision to its fill's retirement, a number or a range such as 16-46")
    parser.add_argument("--plain-own", action="store_true",
                        help="write the request's own directory word without a read, as its lookup read it")
    parser.add_argument("--no-read-ahead", dest="read_ahead", action="store_false",
                        help="wait for the read of a new tail's word instead of holding each tail's predecessor")
    parser.add_argument("--scenarios", default=",".join(SCENARIOS), help="patterns to run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="worker processes (1 to 6)")
    parser.add_argument("--stalls", action="store_true", help="print the decision stalls of each run")
    parser.add_argument("--no-search", action="store_true", help="skip the search for the depth that meets each goal")
    args = parser.parse_args(argv)
    try:
        args.depth_list = [int(d) for d in args.depths.split(",")]
    except ValueError:
        parser.error("--depths must be a comma-separated list of integers")
    if any(d < 1 or d > 64 for d in args.depth_list):
        parser.error("queue depths must be 1 to 64")
    args.scenario_list = args.scenarios.split(",")
    if any(s not in SCENARIOS for s in args.scenario_list):
        parser.error("--scenarios takes %s" % ", ".join(SCENARIOS))
    if not 8 <= args.pending <= 32:
        parser.error("--pending must be 8 to 32 (the accepted range of PENDING_FILLS)")
    try:
        bounds = [int(d) for d in args.fill_delay.split("-")]
    except ValueError:
        parser.error("--fill-delay must be a number or a range such as 16-46")
    args.fill_range = (bounds[0], bounds[-1])
    if len(bounds) > 2 or not 4 <= args.fill_range[0] <= args.fill_range[1] <= 1000:
        parser.error("--fill-delay must be 4 to 1000 (a fill retires its entry at a+3 at the earliest)")
    if not 1 <= args.bundles <= 16:
        parser.error("--bundles must be 1 to 16")
    if not 1 <= args.intake <= 4:
        parser.error("--intake must be 1 to 4")
    if args.requests < 200:
        parser.error("--requests must be at least 200")
    if not 1 <= args.jobs <= 6:
        parser.error("--jobs must be 1 to 6")
    return args


def run_jobs(jobs, args, pool, results):
    todo = [job + (args,) for job in jobs if job not in results]
    outputs = pool.imap(measure, todo) if pool else map(measure, todo)
    for key, interval, detail in outputs:
        scenario, kind, depth = key
        results[key] = (interval, detail)
        if interval is None:
            print("  %-8s %-6s depth %2d  failed: %s" % (scenario, kind, depth, detail), flush=True)
            continue
        print("  %-8s %-6s depth %2d  %6.3f cycles  %4.1f node and %4.1f directory accesses each, "
              "bank queue up to %d, bundles up to %d, drain %d cycles"
              % (scenario, kind, depth, interval, detail["node"], detail["dir"], detail["queue"], detail["bundles"],
                 detail["drain"]),
              flush=True)
        if args.stalls:
            stalls = ", ".join("%s %d" % item for item in sorted(detail["stalls"].items(), key=lambda x: -x[1]))
            print("           stalls: %s" % (stalls or "none"), flush=True)
            if args.read_ahead:
                print("           tails taken from the read-ahead word %d, read %d" % detail["ahead"], flush=True)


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
    jobs = [(s, k, d) for s in args.scenario_list for k in KINDS for d in args.depth_list if applies(s, k)]
    results = {}
    needed = {}
    pool = Pool(args.jobs) if args.jobs > 1 else None
    try:
        print("cycle model: %d runs at bank queue depths %s, %d bundles, two staging buffers, "
              "%d staged updates a bank a cycle, "
              "%d requests a hit run, %d pending entries, fills retired %s cycles after the decision%s%s"
              % (len(jobs), args.depths, args.bundles, args.intake, args.requests, args.pending, args.fill_delay,
                 ", own directory word written plain" if args.plain_own else "",
                 "" if args.read_ahead else ", no tail read-ahead"), flush=True)
        run_jobs(jobs, args, pool, results)
        if not args.no_search:
            print("searching for the bank queue depth that meets each goal", flush=True)
            for scenario in args.scenario_list:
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
    for scenario in args.scenario_list:
        title = SCENARIOS[scenario][0]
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
