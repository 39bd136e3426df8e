#!/usr/bin/env python3
import argparse
import random
from collections import deque
from dataclasses import dataclass, field

PIPELINES = 16
PAIRS = 256
TREE_PAIRS = 5
GENERATION_LIMIT = {1: 7, 2: 3, 3: 1}
COUNTER_MAX = 0xFFFFFFFF

MALFORMED = 1
NOT_PENDING = 2
STALE = 3
POINTER_MISMATCH = 4
NO_SHRINK = 5

DESCRIPTOR_RESERVED = ((1 << 64) - 1) & ~((1 << 40) - 1)
RETURN_RESERVED = (((1 << 64) - 1) & ~((1 << 33) - 1)) | (3 << 28)

CONFIG = 0x0000
GROUP_DATA = (0x0010, 0x0014, 0x0018, 0x001C)
GROUP_CMD = 0x0020
MALFORMED_COUNT = 0x0030
RET_DROP = 0x0034
LAST_DROP = 0x0038
PAIRS_STATUS = 0x003C
DESC_COUNT = 0x0040
RET_COUNT = 0x0044
COPY_COUNT = 0x0048

RETURN_INTERFACE = 4


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def descriptor_word(pointer, group, traffic_class=0, source=0, reserved=0):
    return pointer | group << 19 | traffic_class << 30 | source << 33 | reserved << 40


def return_word(pointer, handle, traffic_class=0, reserved=0):
    return pointer | handle << 19 | traffic_class << 30 | reserved


def prune(bitmap, source):
    return bitmap & ~(1 << source)


def fold(bitmap):
    mask = 0
    for pipeline in range(PIPELINES):
        if bits(bitmap, 8 * pipeline, 8):
            mask |= 1 << pipeline
    return mask


def pipelines_of(mask):
    return [pipeline for pipeline in range(PIPELINES) if mask >> pipeline & 1]


def keep_pipelines(bitmap, pipelines):
    kept = 0
    for pipeline in pipelines:
        kept |= bitmap & (0xFF << 8 * pipeline)
    return kept


def bitmap_of_pipelines(pipelines, port=0):
    return keep_pipelines((1 << port) * sum(1 << 8 * j for j in range(PIPELINES)), pipelines)


def pairs_needed(size):
    # worst case over thresholds, which is T = 2
    if size <= 2:
        return 0
    rest = size - 2
    return 1 + pairs_needed((rest + 1) // 2) + pairs_needed(rest // 2)


@dataclass
class Plan:
    served: list
    halves: tuple = ((), ())

    @property
    def splits(self):
        return bool(self.halves[0])


def plan_fanout(mask, threshold):
    pipelines = pipelines_of(mask)
    if len(pipelines) <= threshold:
        return Plan(pipelines)
    rest = pipelines[2:]
    first = (len(rest) + 1) // 2
    return Plan(pipelines[:2], (tuple(rest[:first]), tuple(rest[first:])))


@dataclass(frozen=True)
class Copy:
    pipeline: int
    pointer: int
    traffic_class: int
    ports: int
    carries: bool
    handle: int

    def word(self):
        return self.pointer | self.traffic_class << 19 | self.ports << 22 | int(self.carries) << 30 | self.handle << 31


@dataclass
class Job:
    kind: str
    interface: int
    sequence: int
    accepted: int
    word: int
    stale: bool = False
    live: bool = None
    cause: int = None
    pair: int = None

    @property
    def pointer(self):
        return bits(self.word, 0, 19)

    @property
    def traffic_class(self):
        return bits(self.word, 30, 3)

    @property
    def group(self):
        return bits(self.word, 19, 11)

    @property
    def source(self):
        return bits(self.word, 33, 7)

    @property
    def handle(self):
        return bits(self.word, 19, 9)

    @property
    def malformed(self):
        reserved = DESCRIPTOR_RESERVED if self.kind == "descriptor" else RETURN_RESERVED
        return bool(self.word & reserved)


@dataclass
class Context:
    pointer: int
    group: int
    generation: int
    halves: int


@dataclass
class Outcome:
    copies: list = field(default_factory=list)
    plan: Plan = None
    pair: int = None
    drop: int = 0


class Scheduler:
    def __init__(self):
        self.free_delay = 0
        self.table = {}
        self.reset()

    def reset(self):
        self.threshold = 4
        self.prune_enable = True
        self.group_data = [0, 0, 0, 0]
        self.group_index = 0
        self.malformed_count = 0
        self.return_drops = 0
        self.last_drop = 0
        self.descriptor_count = 0
        self.return_count = 0
        self.copy_count = 0
        self.free = set(range(PAIRS))
        self.freeing = []
        self.cooling = {}
        self.committed = 0
        self.pending = [[False, False] for _ in range(PAIRS)]
        self.held = {}
        self.context = {}
        self.residue = {}

    # counters

    @staticmethod
    def _add(counter, amount=1):
        return min(COUNTER_MAX, counter + amount)

    def count_descriptor(self, word):
        self.descriptor_count = self._add(self.descriptor_count)
        if word & DESCRIPTOR_RESERVED:
            self.malformed_count = self._add(self.malformed_count)
            return False
        return True

    def count_return(self, word):
        self.return_count = self._add(self.return_count)
        if word & RETURN_RESERVED:
            self.malformed_count = self._add(self.malformed_count)

    def count_copy(self):
        self.copy_count = self._add(self.copy_count)

    # pairs

    @property
    def uncommitted(self):
        return len(self.free) - self.committed

    def admit(self, descriptors=1):
        return self.uncommitted >= TREE_PAIRS * descriptors

    def commit(self):
        assert self.admit()
        self.committed += TREE_PAIRS

    def take_pair(self, parity=None):
        candidates = [pair for pair in self.free
                      if (parity is None or pair % 2 == parity) and pair not in self.cooling]
        if not candidates:
            return None
        return min(candidates)

    def end_cycle(self):
        self.cooling = {pair: left - 1 for pair, left in self.cooling.items() if left > 1}
        for pair in self.freeing:
            self.free.add(pair)
            self.context.pop(pair, None)
            if self.free_delay:
                self.cooling[pair] = self.free_delay
        self.freeing = []

    def complete_half(self, handle):
        pair, half = handle >> 1, handle & 1
        self.pending[pair][half] = False
        self.committed -= self.held.pop(handle)
        if not any(self.pending[pair]):
            self.freeing.append(pair)

    # stage 5

    def return_check(self, job):
        if job.cause is not None:
            return job.cause
        pair, half = job.handle >> 1, job.handle & 1
        live = self.pending[pair][half] if job.live is None else job.live
        if not live:
            return NOT_PENDING
        if job.stale:
            return STALE
        if self.context[pair].pointer != job.pointer:
            return POINTER_MISMATCH
        if job.malformed:
            return MALFORMED
        size = len(pipelines_of(fold(self.residue[job.handle])))
        if size == 0 or size > GENERATION_LIMIT.get(self.context[pair].generation, 0):
            return NO_SHRINK
        return 0

    def job_bitmap(self, job):
        if job.kind == "descriptor":
            bitmap = self.table.get(job.group, 0)
            if self.prune_enable:
                bitmap = prune(bitmap, job.source)
            return bitmap, 0
        return self.residue[job.handle], self.context[job.handle >> 1].generation

    def needs_pair(self, job):
        if job.kind == "return" and self.return_check(job):
            return False
        bitmap, _ = self.job_bitmap(job)
        return plan_fanout(fold(bitmap), self.threshold).splits

    def needs_grant(self, job):
        return job.pair is None and self.needs_pair(job)

    def grant(self, job, pair):
        # the pair leaves the free set and the commitment here, and the job keeps it until it reserves
        assert pair in self.free
        bitmap, generation = self.job_bitmap(job)
        plan = plan_fanout(fold(bitmap), self.threshold)
        self.free.discard(pair)
        self.committed -= 1
        halves = 0
        for half, pipelines in enumerate(plan.halves):
            if not pipelines:
                continue
            handle = pair << 1 | half
            self.residue[handle] = keep_pipelines(bitmap, pipelines)
            self.pending[pair][half] = True
            self.held[handle] = pairs_needed(len(pipelines))
            halves |= 1 << half
        group = job.group if job.kind == "descriptor" else self.context[job.handle >> 1].group
        self.context[pair] = Context(job.pointer, group, generation + 1, halves)
        job.pair = pair

    def reserve(self, job):
        if job.kind == "return":
            cause = self.return_check(job)
            if cause:
                return self._drop(job, cause)
        bitmap, _ = self.job_bitmap(job)
        plan = plan_fanout(fold(bitmap), self.threshold)
        outcome = Outcome(plan=plan)
        if job.kind == "descriptor":
            budget = TREE_PAIRS
        else:
            budget = self.held[job.handle]
        if plan.splits:
            assert job.pair is not None and job.pair not in self.free
            budget -= 1
            for half, pipelines in enumerate(plan.halves):
                if pipelines:
                    budget -= self.held[job.pair << 1 | half]
            outcome.pair = job.pair
        assert budget >= 0
        self.committed -= budget
        for index, pipeline in enumerate(plan.served):
            carries = plan.splits and bool(plan.halves[index])
            handle = outcome.pair << 1 | index if carries else 0
            outcome.copies.append(Copy(pipeline, job.pointer, job.traffic_class,
                                       bits(bitmap, 8 * pipeline, 8), carries, handle))
        if job.kind == "return":
            self.held[job.handle] = 0
            self.complete_half(job.handle)
        return outcome

    def _drop(self, job, cause):
        self.return_drops = self._add(self.return_drops)
        self.last_drop = 1 << 31 | cause << 16 | job.handle
        if cause in (MALFORMED, NO_SHRINK):
            self.complete_half(job.handle)
        return Outcome(drop=cause)

    # job-level use without the cycle model

    def run_descriptor(self, word, interface=0):
        if not self.count_descriptor(word):
            return Outcome(drop=MALFORMED)
        self.commit()
        job = Job("descriptor", interface, 0, 0, word)
        return self._run(job)

    def run_return(self, word, stale=False):
        self.count_return(word)
        job = Job("return", RETURN_INTERFACE, 0, 0, word, stale)
        return self._run(job)

    def _run(self, job):
        if self.needs_pair(job):
            self.grant(job, self.take_pair())
        outcome = self.reserve(job)
        self.end_cycle()
        return outcome

    # register port

    def write_register(self, address, data):
        if address == CONFIG:
            if 2 <= data & 7 <= 4:
                self.threshold = data & 7
            self.prune_enable = bool(data >> 8 & 1)
        elif address in GROUP_DATA:
            self.group_data[GROUP_DATA.index(address)] = data & COUNTER_MAX
        elif address == GROUP_CMD:
            self.group_index = data & 0x7FF
            if data >> 31 & 1:
                self.table[self.group_index] = sum(word << 32 * index for index, word in enumerate(self.group_data))
            elif data >> 30 & 1:
                bitmap = self.table.get(self.group_index, 0)
                self.group_data = [bits(bitmap, 32 * index, 32) for index in range(4)]
        elif address == MALFORMED_COUNT:
            self.malformed_count = 0
        elif address == RET_DROP:
            self.return_drops = 0
        elif address == DESC_COUNT:
            self.descriptor_count = 0
        elif address == RET_COUNT:
            self.return_count = 0
        elif address == COPY_COUNT:
            self.copy_count = 0

    def read_register(self, address):
        values = {
            CONFIG: self.threshold | int(self.prune_enable) << 8,
            GROUP_CMD: self.group_index,
            MALFORMED_COUNT: self.malformed_count,
            RET_DROP: self.return_drops,
            LAST_DROP: self.last_drop,
            PAIRS_STATUS: len(self.free) | self.uncommitted << 16,
            DESC_COUNT: self.descriptor_count,
            RET_COUNT: self.return_count,
            COPY_COUNT: self.copy_count,
        }
        if address in GROUP_DATA:
            return self.group_data[GROUP_DATA.index(address)]
        return values.get(address, 0)

    def write_group(self, group, bitmap):
        for index in range(4):
            self.write_register(GROUP_DATA[index], bits(bitmap, 32 * index, 32))
        self.write_register(GROUP_CMD, 1 << 31 | group)


@dataclass
class Slot:
    copy: Copy
    job: Job
    filled: int


class CycleModel:
    def __init__(self, core, lanes=3, depth=8, loop_delay=24, offer=None, egress_ready=None,
                 return_open=None, return_depth=3, ingress_depth=2, hold_rule=None, arbiter=None, loop_capacity=None):
        self.core = core
        # a freed pair can be granted from the third step after the one that frees it
        core.free_delay = 2
        self.loop_capacity = loop_capacity
        self.return_depth = return_depth
        self.ingress_depth = ingress_depth
        # the block chooses both rules by its lane count
        self.hold_rule = hold_rule or ("copies" if lanes > 3 else "lanes")
        self.arbiter = arbiter or ("age" if lanes > 3 else "rotation")
        self.lanes = lanes
        self.depth = depth
        self.loop_delay = loop_delay
        self.offer = offer or (lambda port, cycle: None)
        self.egress_ready = egress_ready or (lambda pipeline, cycle: True)
        self.return_open = return_open or (lambda cycle: True)
        self.cycle = 0
        self.ingress = [deque() for _ in range(4)]
        self.ingress_ready = [True] * 4
        self.offered = [None] * 4
        self.returns = deque()
        self.return_ready = True
        self.loop = deque()
        self.sequence = [0] * 5
        self.front = [[] for _ in range(4)]
        self.waiting = []
        self.queues = [deque() for _ in range(PIPELINES)]
        self.output = [None] * PIPELINES
        self.hold = False
        self.advance = True
        self.reread = False
        self.busy = False
        self.prefer_odd = False
        self.limit = 0
        self.last_uncommitted = core.uncommitted
        self.granted = set()
        self.wide_issue = False
        self.priority = 0
        self.transfers = []
        self.first_copy = {}
        self.drops = []
        self.statistics = dict(hold_cycles=0, grant_stalls=0, reread_cycles=0, busy_cycles=0,
                               idle_return_lane=0, bank_conflicts=0, pair_waits=0, class_waits=0, descriptors=0,
                               returns=0, loop_holds=0)
        self.pending_peak = 0
        self.queue_peak = 0

    # intake arbiter

    def older_of_class(self, port, job, placed=()):
        # an entry waits while an older entry of another port with its class is queued and not
        # placed ahead of it in this cycle
        return any(other.accepted < job.accepted and other.traffic_class == job.traffic_class
                   and all(other is not entry for _, _, entry in placed)
                   for other_port in range(4) if other_port != port for other in self.ingress[other_port])

    def place_by_rotation(self):
        placed = []
        banks = set()
        lanes = self.lanes - 1
        blocked = set()
        for depth in range(2):
            for step in range(4):
                port = (self.priority + step) % 4
                queue = self.ingress[port]
                if port in blocked or len(queue) <= depth or queue[depth].accepted >= self.cycle:
                    continue
                job = queue[depth]
                if len(placed) == lanes:
                    blocked.add(port)
                    continue
                if self.older_of_class(port, job):
                    self.statistics["class_waits"] += 1
                    blocked.add(port)
                    continue
                if job.group & 7 in banks:
                    self.statistics["bank_conflicts"] += 1
                    blocked.add(port)
                    continue
                if len(placed) >= self.limit:
                    self.statistics["pair_waits"] += 1
                    blocked.add(port)
                    continue
                banks.add(job.group & 7)
                placed.append((port, depth, job))
        return placed

    def place_by_age(self):
        # The heads go oldest first, ties in rotating port order. The first round applies
        # the class rule of three lanes. In the second a head that only older heads of its
        # class hold back follows them, where all of them won a bank in the first round and
        # its own bank is free of every head that the first round let through.
        heads = []
        seconds = {}
        for step in range(4):
            port = (self.priority + step) % 4
            queue = self.ingress[port]
            if queue and queue[0].accepted < self.cycle:
                heads.append((queue[0].accepted, step, port, queue[0]))
            if len(queue) > 1 and queue[1].accepted < self.cycle:
                seconds[port] = queue[1]
        heads.sort(key=lambda head: head[:2])
        order = [(port, job) for _, _, port, job in heads]

        def first_of_each_bank(entries):
            chosen = []
            for port, job in entries:
                if all(job.group & 7 != other.group & 7 for _, other in chosen):
                    chosen.append((port, job))
                else:
                    self.statistics["bank_conflicts"] += 1
            return chosen

        strict = [(port, job) for port, job in order if not self.older_of_class(port, job)]
        strict_banks = {job.group & 7 for _, job in strict}
        strict_won = first_of_each_bank(strict)
        ahead = [(port, 0, job) for port, job in strict_won]
        follow = [(port, job) for port, job in order if self.older_of_class(port, job)
                  and not self.older_of_class(port, job, ahead) and job.group & 7 not in strict_banks]
        won = first_of_each_bank(follow)
        self.statistics["class_waits"] += len(order) - len(strict) - len(won)
        winners = [entry for entry in order if entry in strict_won or entry in won]
        limit = min(self.lanes - 1, self.limit)
        self.statistics["pair_waits"] += max(0, len(winners) - limit)
        placed = [(port, 0, job) for port, job in winners[:limit]]
        if len(placed) == len(winners) and len(placed) < limit:
            able_banks = strict_banks | {job.group & 7 for _, job in follow}
            for port, _, _ in list(placed):
                second = seconds.get(port)
                if second is not None and second.group & 7 not in able_banks and \
                        not self.older_of_class(port, second, placed):
                    placed.append((port, 1, second))
                    break
        return placed

    def arbitrate(self):
        if self.arbiter == "age":
            placed = self.place_by_age()
        else:
            placed = self.place_by_rotation()
        self.priority = (self.priority + 1) % 4
        placed.sort(key=lambda entry: (entry[2].accepted, entry[0], entry[1]))
        for port, _, job in sorted(placed, key=lambda entry: -entry[1]):
            self.ingress[port].remove(job)
        bundle = []
        for _, _, job in placed:
            self.core.commit()
            bundle.append(job)
        self.statistics["descriptors"] += len(bundle)
        if self.returns and self.returns[0].accepted + 1 < self.cycle:
            bundle.append(self.returns.popleft())
            self.statistics["returns"] += 1
        else:
            self.statistics["idle_return_lane"] += 1
        return bundle

    def admission_limit(self):
        # the counts lag a cycle, so the limit assumes that this step places its own limit in full
        bound = self.last_uncommitted - TREE_PAIRS * self.limit
        self.last_uncommitted = self.core.uncommitted
        return min(self.lanes - 1, max(0, bound // TREE_PAIRS))

    # reserve stage

    def grant(self, bundle):
        # grants are made while the stage is held too, the return lane first
        core = self.core
        order = [1, 0] if self.prefer_odd else [0, 1]
        parities = set(order)
        returns = [job for job in bundle if job.kind == "return"]
        descriptors = [job for job in bundle if job.kind == "descriptor"]
        needing = [job for job in returns + descriptors if core.needs_grant(job)]
        if needing:
            self.prefer_odd = not self.prefer_odd
        for job in needing:
            choice = [parity for parity in order if parity in parities and core.take_pair(parity) is not None]
            if not choice:
                break
            parities.discard(choice[0])
            core.grant(job, core.take_pair(choice[0]))
            self.granted.add(job.pair)

    def reserve(self, bundle):
        core = self.core
        descriptors = [job for job in bundle if job.kind == "descriptor"]
        returns = [job for job in bundle if job.kind == "return"]
        done = []
        stalled = False
        for job in descriptors:
            if core.needs_grant(job):
                stalled = True
                break
            self._reserve_job(job)
            done.append(job)
        for job in returns:
            if not stalled and not core.needs_grant(job):
                self._reserve_job(job)
                done.append(job)
        if len(done) < len(bundle):
            self.statistics["grant_stalls"] += 1
        return [job for job in bundle if job not in done]

    def _reserve_job(self, job):
        outcome = self.core.reserve(job)
        if outcome.drop:
            self.drops.append((job, outcome.drop))
        if len(outcome.copies) > 2:
            self.wide_issue = True
        for index, copy in enumerate(outcome.copies):
            self.queues[copy.pipeline].append(Slot(copy, job, self.cycle + 1 + index // 2))

    # return checks at stage 4

    def lookups(self):
        return {id(job): self.core.pending[job.handle >> 1][job.handle & 1]
                for job in self.front[3] if job.kind == "return"}

    def check_returns(self, lookups):
        # pending bits from the start of the step, with this step's completions applied
        for job in self.front[3]:
            if job.kind == "return":
                pair, half = job.handle >> 1, job.handle & 1
                job.live = lookups[id(job)] and self.core.pending[pair][half]
                job.cause = None
                job.cause = self.core.return_check(job)

        # a grant marks the returns that have read the pair and not yet left stage 4
        for stage in self.front[1:]:
            for job in stage:
                if job.kind == "return" and job.handle >> 1 in self.granted:
                    job.stale = True

    # egress queues

    def egress(self):
        for pipeline in range(PIPELINES):
            slot = self.output[pipeline]
            if (slot is not None and slot.copy.carries and self.loop_capacity is not None
                    and len(self.loop) >= self.loop_capacity):
                self.statistics["loop_holds"] += 1
            elif slot is not None and self.egress_ready(pipeline, self.cycle):
                self.core.count_copy()
                self.transfers.append((self.cycle, slot))
                key = (slot.job.interface, slot.job.sequence)
                self.first_copy.setdefault(key, self.cycle - slot.job.accepted - 1)
                if slot.copy.carries:
                    word = return_word(slot.copy.pointer, slot.copy.handle, slot.copy.traffic_class)
                    self.loop.append((self.cycle + self.loop_delay, word))
                self.output[pipeline] = slot = None
            queue = self.queues[pipeline]
            if slot is None and queue and queue[0].filled < self.cycle:
                self.output[pipeline] = queue.popleft()

    # ports

    def accept(self):
        for port in range(4):
            if self.offered[port] is None:
                self.offered[port] = self.offer(port, self.cycle)
            word = self.offered[port]
            if word is not None and self.ingress_ready[port]:
                self.offered[port] = None
                if self.core.count_descriptor(word):
                    self.ingress[port].append(Job("descriptor", port, self.sequence[port], self.cycle, word))
                    self.sequence[port] += 1
            self.ingress_ready[port] = len(self.ingress[port]) < self.ingress_depth
        if self.loop and self.loop[0][0] <= self.cycle and self.return_ready and self.return_open(self.cycle):
            _, word = self.loop.popleft()
            self.core.count_return(word)
            self.returns.append(Job("return", RETURN_INTERFACE, self.sequence[RETURN_INTERFACE], self.cycle, word))
            self.sequence[RETURN_INTERFACE] += 1
        self.return_ready = len(self.returns) < self.return_depth

    def inject_return(self, word, cycle=None):
        due = self.cycle if cycle is None else cycle
        index = sum(1 for entry in self.loop if entry[0] <= due)
        self.loop.insert(index, (due, word))

    def step(self):
        self.egress()
        self.granted = set()
        self.wide_issue = False

        # the pipeline moves as a whole, once stage 5 has cleared
        if self.advance:
            self.waiting = self.front[3]
            self.front = [self.arbitrate()] + self.front[:3]
        lookups = self.lookups()
        if self.waiting:
            self.grant(self.waiting)
        if self.waiting and self.hold:
            self.statistics["hold_cycles"] += 1
        elif self.waiting and self.busy:
            self.statistics["busy_cycles"] += 1
        elif self.waiting:
            self.waiting = self.reserve(self.waiting)
        self.accept()
        self.check_returns(lookups)
        self.core.end_cycle()
        self.pending_peak = max(self.pending_peak, sum(map(sum, self.core.pending)))
        self.queue_peak = max(self.queue_peak, max(map(len, self.queues)))

        # a step that does not move reads the stage 2 jobs, so the next one
        # reads the stage 3 jobs again and does not move either
        self.advance = not self.waiting and not self.reread
        if self.reread:
            self.statistics["reread_cycles"] += 1
        self.reread = not self.advance and not self.reread and bool(self.front[1]) and bool(self.front[2])
        self.busy = self.wide_issue
        self.hold = self.next_hold()
        self.limit = self.admission_limit()
        self.cycle += 1

    def next_hold(self):
        if self.hold_rule == "lanes":
            return any(self.depth - len(queue) < self.lanes for queue in self.queues)

        # masks of the jobs that reach the reserve stage next cycle, folded or as copies
        demand = [0] * PIPELINES
        for job in self.waiting or self.front[3]:
            if job.kind == "descriptor":
                bitmap, _ = self.core.job_bitmap(job)
            elif self.hold_rule == "copies" and job.cause:
                continue
            else:
                bitmap = self.core.residue.get(job.handle, 0)
            mask = fold(bitmap)
            if self.hold_rule == "copies":
                pipelines = plan_fanout(mask, self.core.threshold).served
            else:
                pipelines = pipelines_of(mask)
            for pipeline in pipelines:
                demand[pipeline] += 1
        return any(len(queue) + demand[pipeline] > self.depth for pipeline, queue in enumerate(self.queues))

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle(self):
        return (not any(self.ingress) and not self.returns and not self.loop and not self.waiting
                and not any(self.front) and not any(self.queues) and not any(self.output))


def check_order(transfers):
    last = {}
    accepted = {}
    for _, slot in transfers:
        key = (slot.copy.pipeline, slot.job.interface)
        if last.get(key, -1) >= slot.job.sequence:
            return False
        last[key] = slot.job.sequence

        # new descriptors of one class, over all ingress ports, by acceptance cycle
        if slot.job.kind == "descriptor":
            key = (slot.copy.pipeline, slot.job.traffic_class)
            if accepted.get(key, -1) > slot.job.accepted:
                return False
            accepted[key] = slot.job.accepted
    return True


def workload(lanes=3, cycles=20000, warmup=2000, loop_delay=24, seed=1, hold_rule=None, depth=8, arbiter=None):
    generator = random.Random(seed)
    core = Scheduler()
    core.write_register(CONFIG, 2 | 1 << 8)
    # one group in 2 * (lanes - 1) is wide, so that at full rate the returns fill the return lane
    wide = set(generator.sample(range(2048), round(2048 / (2 * (lanes - 1)))))
    for group in range(2048):
        fanout = 6 if group in wide else 2
        core.write_group(group, bitmap_of_pipelines(generator.sample(range(PIPELINES), fanout)))

    def offer(port, cycle):
        # source ports sit on bit 7 of a pipeline, which no group uses, so pruning changes nothing
        return descriptor_word(generator.randrange(1 << 19), generator.randrange(2048),
                               generator.randrange(8), 8 * (4 * port + generator.randrange(4)) + 7)

    model = CycleModel(core, lanes=lanes, depth=depth, loop_delay=loop_delay, offer=offer, hold_rule=hold_rule,
                       arbiter=arbiter)
    model.run(warmup)
    start = core.copy_count
    before = dict(model.statistics)
    model.run(cycles)
    copies = core.copy_count - start
    statistics = {key: model.statistics[key] - before[key] for key in model.statistics}
    statistics["copies_per_kcycle"] = 1000 * copies / cycles
    statistics["ordered"] = check_order(model.transfers)
    statistics["drops"] = len(model.drops)
    statistics["queue_peak"] = model.queue_peak
    statistics["hold_rule"] = model.hold_rule
    statistics["arbiter"] = model.arbiter
    return statistics


def main():
    parser = argparse.ArgumentParser(description="Barbacena-MCS reference model, sustained workload")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--loop-delay", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", choices=("lanes", "mask", "copies"), help="default: the block's, by lanes")
    parser.add_argument("--arbiter", choices=("rotation", "age"), help="default: the block's, by lanes")
    parser.add_argument("--depth", type=int, default=8)
    arguments = parser.parse_args()
    result = workload(arguments.lanes, arguments.cycles, arguments.warmup, arguments.loop_delay, arguments.seed,
                      arguments.hold, arguments.depth, arguments.arbiter)
    cycles = arguments.cycles
    print(f"lanes {arguments.lanes}, {cycles} cycles after {arguments.warmup}, loop delay {arguments.loop_delay}, "
          f"hold rule {result['hold_rule']}, arbiter {result['arbiter']}, depth {arguments.depth}")
    print(f"descriptors per cycle   {result['descriptors'] / cycles:.3f}")
    print(f"returns per cycle       {result['returns'] / cycles:.3f}")
    print(f"idle return lane        {result['idle_return_lane'] / cycles:.2%}")
    print(f"reserve holds           {result['hold_cycles'] / cycles:.2%}")
    print(f"grant stalls            {result['grant_stalls'] / cycles:.2%}")
    print(f"re-read cycles          {result['reread_cycles'] / cycles:.2%}")
    print(f"class waits per cycle   {result['class_waits'] / cycles:.3f}")
    print(f"order kept              {result['ordered']}")
    print(f"drops                   {result['drops']}")
    print(f"FIGURE copies_per_kcycle {result['copies_per_kcycle']:.0f}")


if __name__ == "__main__":
    main()
