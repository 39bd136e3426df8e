import pytest

from mcs_model import (
    CONFIG, LAST_DROP, MALFORMED, MALFORMED_COUNT, NO_SHRINK, NOT_PENDING, PAIRS_STATUS, POINTER_MISMATCH,
    RET_DROP, RETURN_INTERFACE, STALE, CycleModel, Job, Scheduler, bitmap_of_pipelines, check_order,
    descriptor_word, pairs_needed, return_word, workload,
)

IDLE_PAIRS = 256 | 256 << 16


def scheduler(threshold, groups):
    core = Scheduler()
    core.write_register(CONFIG, threshold | 1 << 8)
    for group, pipelines in groups.items():
        core.write_group(group, bitmap_of_pipelines(pipelines))
    return core


def returns_of(outcome):
    return [return_word(copy.pointer, copy.handle, copy.traffic_class) for copy in outcome.copies if copy.carries]


def job_size(outcome):
    return len(outcome.plan.served) + sum(len(half) for half in outcome.plan.halves)


def split_tree(threshold, pipelines):
    core = scheduler(threshold, {9: pipelines})
    outcome = core.run_descriptor(descriptor_word(0x1234, 9, 5, 7))
    generations = [[outcome]]
    while True:
        words = [word for outcome in generations[-1] for word in returns_of(outcome)]
        if not words:
            break
        generations.append([core.run_return(word) for word in words])
    return core, generations


def test_fanout_16_at_threshold_2():
    core, generations = split_tree(2, range(16))

    sizes = [sorted(job_size(outcome) for outcome in generation) for generation in generations]
    assert sizes == [[16], [7, 7], [2, 2, 3, 3], [1, 1]]
    assert [max(generation) for generation in sizes] == [16, 7, 3, 1]

    copies = [copy.pipeline for generation in generations for outcome in generation for copy in outcome.copies]
    assert sorted(copies) == list(range(16))
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS


def test_tree_needs_five_pairs():
    assert pairs_needed(16) == 5
    assert [pairs_needed(size) for size in range(1, 8)] == [0, 0, 1, 1, 1, 1, 2]

    core = scheduler(2, {9: range(16)})
    core.commit()
    assert core.uncommitted == 251


def test_fanout_5_at_threshold_4():
    core = scheduler(4, {3: [1, 4, 6, 9, 12]})
    outcome = core.run_descriptor(descriptor_word(77, 3, 0, 7))

    assert outcome.plan.served == [1, 4]
    assert outcome.plan.halves == ((6, 9), (12,))
    pair = outcome.pair
    assert [(copy.carries, copy.handle) for copy in outcome.copies] == [(True, pair << 1), (True, pair << 1 | 1)]


def test_fanout_within_threshold():
    core = scheduler(4, {3: [0, 5, 10, 15]})
    outcome = core.run_descriptor(descriptor_word(77, 3, 0, 7))

    assert [copy.pipeline for copy in outcome.copies] == [0, 5, 10, 15]
    assert not any(copy.carries or copy.handle for copy in outcome.copies)
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS


def test_fanout_3_leaves_half_1_empty():
    core = scheduler(2, {3: [2, 3, 8]})
    outcome = core.run_descriptor(descriptor_word(77, 3, 0, 7))

    assert [copy.carries for copy in outcome.copies] == [True, False]
    assert core.run_return(return_word(77, outcome.pair << 1 | 1)).drop == NOT_PENDING


def test_prune_removes_source_port():
    core = scheduler(4, {3: []})
    core.write_group(3, 1 << 17 | 1 << 40)
    outcome = core.run_descriptor(descriptor_word(1, 3, 0, 17))
    assert [copy.pipeline for copy in outcome.copies] == [5]

    core.write_register(CONFIG, 4)
    outcome = core.run_descriptor(descriptor_word(1, 3, 0, 17))
    assert [(copy.pipeline, copy.ports) for copy in outcome.copies] == [(2, 0x02), (5, 0x01)]


def test_threshold_write_ignores_other_values():
    core = Scheduler()
    core.write_register(CONFIG, 7)
    assert core.read_register(CONFIG) == 0x004
    core.write_register(CONFIG, 3 | 1 << 8)
    assert core.read_register(CONFIG) == 0x103


def live_tree():
    core = scheduler(2, {9: [0, 1, 2, 3, 4, 5]})
    outcome = core.run_descriptor(descriptor_word(500, 9, 0, 7))
    return core, outcome.pair


def test_drop_not_pending_and_duplicate():
    core, pair = live_tree()
    assert core.run_return(return_word(500, pair << 1)).drop == 0
    assert core.run_return(return_word(500, pair << 1)).drop == NOT_PENDING
    assert core.run_return(return_word(500, 200 << 1)).drop == NOT_PENDING
    assert core.read_register(RET_DROP) == 2
    assert core.read_register(LAST_DROP) == 1 << 31 | NOT_PENDING << 16 | 200 << 1


def test_drop_stale_and_pointer_keep_the_half():
    core, pair = live_tree()
    assert core.run_return(return_word(500, pair << 1), stale=True).drop == STALE
    assert core.run_return(return_word(501, pair << 1)).drop == POINTER_MISMATCH
    assert core.pending[pair] == [True, True]
    assert core.run_return(return_word(500, pair << 1)).drop == 0
    assert core.run_return(return_word(500, pair << 1 | 1)).drop == 0
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS


def test_malformed_live_return_completes_its_half():
    core, pair = live_tree()
    outcome = core.run_return(return_word(500, pair << 1, reserved=1 << 40))
    assert outcome.drop == MALFORMED and not outcome.copies
    assert core.run_return(return_word(500, pair << 1 | 1)).drop == 0
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS
    assert core.read_register(MALFORMED_COUNT) == 1


def test_drop_priority():
    core, pair = live_tree()
    assert core.run_return(return_word(500, 7 << 1, reserved=1 << 28)).drop == NOT_PENDING
    assert core.run_return(return_word(9, pair << 1, reserved=1 << 28)).drop == POINTER_MISMATCH
    assert core.run_return(return_word(500, pair << 1, reserved=1 << 28), stale=True).drop == STALE


def test_corrupt_residue_does_not_shrink():
    core, pair = live_tree()
    core.residue[pair << 1] = bitmap_of_pipelines(range(8))
    assert core.run_return(return_word(500, pair << 1)).drop == NO_SHRINK
    core.residue[pair << 1 | 1] = 0
    assert core.run_return(return_word(500, pair << 1 | 1)).drop == NO_SHRINK
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS


def test_malformed_descriptor_is_discarded():
    core = scheduler(2, {9: range(16)})
    assert core.run_descriptor(descriptor_word(1, 9, reserved=1)).drop == MALFORMED
    assert core.read_register(MALFORMED_COUNT) == 1
    assert core.read_register(RET_DROP) == 0
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS


@pytest.mark.parametrize("lanes, hold_rule", [(3, "lanes"), (4, "copies")])
def test_latency_on_an_idle_block(lanes, hold_rule):
    core = scheduler(2, {9: [0, 1, 2]})
    offers = {(0, 10): descriptor_word(3, 9, 0, 7)}
    model = CycleModel(core, lanes=lanes, hold_rule=hold_rule,
                       offer=lambda port, cycle: offers.pop((port, cycle), None), loop_delay=5)
    model.run(80)

    assert model.first_copy == {(0, 0): 7, (4, 0): 8}
    assert model.idle()


def reuse_pair_zero(pointer, behind):
    # the first return frees pair 0, and the second of two splits placed together takes it again
    core = scheduler(2, {9: [0, 1, 2], 10: [3, 4, 5], 11: [6, 7, 8]})
    offers = {(0, 1): descriptor_word(600, 9, 0, 7), (0, 54): descriptor_word(601, 10, 0, 7),
              (1, 54): descriptor_word(pointer, 11, 0, 7)}
    model = CycleModel(core, offer=lambda port, cycle: offers.pop((port, cycle), None), loop_delay=10 ** 6)
    model.inject_return(return_word(600, 0), 50)
    model.inject_return(return_word(600, 0), 50 + behind)
    model.run(80)
    return core, model


@pytest.mark.parametrize("behind, cause", [(3, NOT_PENDING), (4, NOT_PENDING), (5, STALE), (6, STALE),
                                           (7, POINTER_MISMATCH)])
def test_duplicate_while_the_pair_is_reused(behind, cause):
    core, model = reuse_pair_zero(602, behind)

    assert [(job.sequence, drop) for job, drop in model.drops] == [(1, cause)]
    assert core.pending[0] == [True, False]
    assert core.context[0].pointer == 602


def test_duplicate_served_by_a_later_tree_with_its_pointer():
    core, model = reuse_pair_zero(600, 7)
    assert not model.drops
    assert core.pending[0] == [False, False]
    assert [slot.copy.pipeline for _, slot in model.transfers if slot.job.kind == "return"] == [2, 8]

    model.inject_return(return_word(600, 0))
    model.run(20)
    assert [drop for _, drop in model.drops] == [NOT_PENDING]
    assert 0 in core.free


def test_wide_job_holds_every_lane_two_cycles():
    groups = {group: [2 * group, 2 * group + 1] for group in range(2, 8)}
    core = scheduler(4, {1: [0, 1, 2, 3], **groups})
    offers = {((group - 1) % 4, 9 + group): descriptor_word(group, group, 0, 7) for group in range(1, 8)}
    model = CycleModel(core, offer=lambda port, cycle: offers.pop((port, cycle), None))
    model.run(60)

    first = sorted(model.first_copy.items(), key=lambda item: item[0][1] * 4 + item[0][0])
    assert [cycles for _, cycles in first] == [7, 8, 9, 9, 9, 9, 9]
    assert model.statistics["busy_cycles"] == 1
    assert model.statistics["reread_cycles"] == 1


def test_exhaustion_with_the_return_port_stalled():
    core = scheduler(2, {group: range(16) for group in range(2048)})
    pointers = iter(range(1 << 19))

    def offer(port, cycle):
        return descriptor_word(next(pointers), (cycle * 4 + port) % 2048) if cycle < 600 else None

    model = CycleModel(core, offer=offer, return_open=lambda cycle: cycle >= 400)
    model.run(380)
    assert core.uncommitted < 5
    assert len(core.free) <= 256 - 51

    model.run(3000)
    assert model.idle()
    assert not model.drops
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS
    assert check_order(model.transfers)


def place_tree(core, word, pair):
    core.count_descriptor(word)
    core.commit()
    job = Job("descriptor", 0, 0, 0, word)
    core.grant(job, pair)
    core.reserve(job)
    core.end_cycle()


def test_kept_grant_with_every_free_pair_even():
    # The return lane takes the only parity left, so a descriptor that needs a pair in the same
    # cycle must wait. If the stage gave the return's grant up while it stands still, the same
    # grant would be made every cycle and nothing would move again.
    core = scheduler(2, {4: range(4), 7: range(7), 16: range(16)})
    live = list(range(1, 256, 2)) + list(range(12, 256, 2))
    pointers = {pair: 1000 + pair for pair in live}
    for pair in live:
        place_tree(core, descriptor_word(pointers[pair], 7 if pair == 1 else 4, 0, 7), pair)
    assert sorted(core.free) == [0, 2, 4, 6, 8, 10]
    assert core.uncommitted == 5

    # The return of a half of 3 pipelines and a descriptor of 16 reach stage 5 in cycle 27. With
    # five uncommitted pairs the admission limit lets a descriptor in only every other cycle.
    offers = {(0, 22): descriptor_word(5, 16, 0, 7)}
    model = CycleModel(core, offer=lambda port, cycle: offers.pop((port, cycle), None), loop_delay=10)
    model.inject_return(return_word(pointers[1], 1 << 1), 21)
    model.run(60)

    assert model.statistics["grant_stalls"] == 1
    assert model.first_copy.get((0, 0)) == 8
    assert model.first_copy.get((RETURN_INTERFACE, 0)) == 9
    granted = {(slot.job.interface, slot.copy.handle >> 1) for _, slot in model.transfers
               if slot.copy.carries and slot.job.sequence == 0}
    assert len({pair for _, pair in granted}) == 2 and all(pair % 2 == 0 for _, pair in granted)

    # the rest of the live halves come back and everything drains
    for pair in live:
        for half in range(1 if pair == 1 else 0, 2):
            model.inject_return(return_word(pointers[pair], pair << 1 | half))
    model.run(1000)
    assert model.idle()
    assert not model.drops
    assert core.read_register(PAIRS_STATUS) == IDLE_PAIRS
    assert check_order(model.transfers)
    copies = [slot.copy for _, slot in model.transfers]
    assert sorted(copy.pipeline for copy in copies if copy.pointer == 5) == list(range(16))
    assert sorted(copy.pipeline for copy in copies if copy.pointer == pointers[1]) == [2, 3, 4, 5, 6]


@pytest.mark.parametrize("lanes, cycles, limit, return_share", [(3, 4000, 5700, 0.95), (4, 10000, 7600, 0.93)])
@pytest.mark.parametrize("seed", [1, 2])
def test_workload_meets_the_throughput_limit(lanes, cycles, limit, return_share, seed):
    result = workload(lanes=lanes, cycles=cycles, warmup=1000, seed=seed)
    assert result["copies_per_kcycle"] >= limit
    assert result["returns"] >= return_share * cycles
    assert result["ordered"]
    assert result["drops"] == 0


@pytest.mark.parametrize("depth", [4, 8])
def test_four_lane_hold_by_copies_never_overfills_a_queue(depth):
    result = workload(lanes=4, cycles=3000, warmup=500, hold_rule="copies", depth=depth)
    assert result["queue_peak"] <= depth
    assert result["ordered"]
    assert result["drops"] == 0


@pytest.mark.parametrize("lanes", [3, 4])
def test_one_class_keeps_acceptance_order_across_ports(lanes):
    # A, B and D share bank 3 and are accepted together, C on bank 5 a cycle later. C and D have
    # one class and one pipeline, so C must leave after D whichever port the rotation favours.
    core = scheduler(4, {3: [1], 11: [2], 19: [5], 5: [5]})
    for start in range(4):
        offers = {(0, 10): descriptor_word(100, 3, 1, 7), (1, 10): descriptor_word(101, 11, 2, 7),
                  (2, 10): descriptor_word(102, 19, 6, 7), (3, 11): descriptor_word(103, 5, 6, 7)}
        model = CycleModel(core, lanes=lanes, offer=lambda port, cycle: offers.pop((port, cycle), None))
        model.priority = start
        model.run(60)
        to_five = [slot.copy.pointer for _, slot in model.transfers if slot.copy.pipeline == 5]
        assert to_five == [102, 103]
        assert check_order(model.transfers)


def test_live_handles_with_the_return_port_closed():
    # trees of four pipelines hold one pair and two live halves each
    core = scheduler(2, {group: [group % 4, 4 + group % 4, 8 + group % 4, 12 + group % 4]
                         for group in range(2048)})
    pointers = iter(range(1 << 19))

    def offer(port, cycle):
        return descriptor_word(next(pointers), (cycle * 4 + port) % 2048, 0, 7)

    model = CycleModel(core, offer=offer, return_open=lambda cycle: False, loop_capacity=506)
    model.run(1500)
    assert model.pending_peak == 504
    assert len(model.loop) == 504
    assert model.statistics["loop_holds"] == 0


def test_four_lane_head_follows_an_older_head_of_its_class():
    # X on port 1 and A on port 2 share bank 1 and are accepted together, B on port 0 a cycle
    # later, with A's class and bank 2. Where X wins the bank, A waits a cycle and is then
    # placed beside B. In age order B follows A in that cycle on the next lane, while the
    # rotation order holds B for a cycle whatever the port priority.
    gaps = {"rotation": set(), "age": set()}
    for arbiter in gaps:
        for start in range(4):
            core = scheduler(4, {1: [4], 9: [6], 2: [4]})
            offers = {(1, 10): descriptor_word(199, 9, 5, 7), (2, 10): descriptor_word(200, 1, 3, 7),
                      (0, 11): descriptor_word(201, 2, 3, 7)}
            model = CycleModel(core, lanes=4, arbiter=arbiter,
                               offer=lambda port, cycle: offers.pop((port, cycle), None))
            model.priority = start
            placed = {}
            for _ in range(40):
                queued = {job.pointer for queue in model.ingress for job in queue}
                model.step()
                for pointer in queued - {job.pointer for queue in model.ingress for job in queue}:
                    placed[pointer] = model.cycle
            to_four = [slot.copy.pointer for _, slot in model.transfers if slot.copy.pipeline == 4]
            assert to_four == [200, 201]
            assert check_order(model.transfers)
            gaps[arbiter].add(placed[201] - placed[200])
    assert gaps["rotation"] == {1}
    assert 0 in gaps["age"]
