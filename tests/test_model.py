import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as g  # noqa: E402
from gen_cases import m  # noqa: E402

RING = g.RING
KEY = m.make_key


def fresh():
    case = g.Case("unit")
    case.start()
    return case


def codes(events):
    return [event["code"] for event in events]


def addressed(slots=(1,)):
    case = fresh()
    case.enable(max(slots))
    for slot in slots:
        assert case.address(slot)["code"] == m.SUCCESS
    return case


def test_ring_follows_links_and_cycle_bit():
    case = g.Case("unit")
    case.start([(RING, 3), (RING + 0x1030, 2)])
    first = case.post(g.command(m.ENABLE_SLOT))
    second = case.post(g.command(m.ENABLE_SLOT))
    third = case.post(g.command(m.ENABLE_SLOT))
    events = case.doorbell()
    assert [event["address"] for event in events] == [first, second, third]
    assert third == RING + 0x1030
    assert case.model.ccs == 0 and case.model.dequeue == RING
    case.post(g.command(m.ENABLE_SLOT))
    events = case.doorbell()
    assert [event["address"] for event in events] == [RING]
    assert case.model.ccs == 0
    assert case.doorbell() == []


def test_trbs_after_link_are_ignored_and_stale_cycle_stops():
    model = m.CcmModel()
    target = RING + 0x40
    model.memory.write_dwords(RING, [target & 0xFFFFFFFF, target >> 32, 0, (m.LINK << 10) | 1])
    model.memory.write_dwords(RING + 0x10, [0, 0, 0, (m.ENABLE_SLOT << 10) | 1])
    model.memory.write_dwords(RING + 0x40, [0, 0, 0, (m.ENABLE_SLOT << 10) | 0])
    model.reg_write(m.REG_CRCR_LO, (RING & 0xFFFFFFC0) | 1)
    model.reg_write(m.REG_CRCR_HI, RING >> 32)
    assert model.doorbell() == []
    assert model.dequeue == RING + 0x40


def test_ring_read_error_halts_until_crcr_write():
    case = fresh()
    first = case.post(g.command(m.ENABLE_SLOT))
    case.set_error(first)
    assert case.doorbell() == []
    assert case.model.status() & (m.STATUS_HALTED | m.STATUS_HSE) == 0x6
    case.set_error(first, on=False)
    assert case.doorbell() == []
    assert case.model.halted
    assert case.model.reg_write(m.REG_CRCR_LO, (first & 0xFFFFFFC0) | 1) == []
    assert case.model.status() & (m.STATUS_HALTED | m.STATUS_HSE) == 0
    assert codes(case.doorbell()) == [m.SUCCESS]


def test_ring_moved_after_halt_runs_from_both_crcr_halves():
    old_ring = 0x0000_593F_C010_AD00
    new_ring = 0x0000_591F_C018_7E80
    case = g.Case("unit")
    case.start([(old_ring, 64)])
    addresses = [case.post(g.command(23)) for _ in range(8)]
    case.set_error(addresses[4] + 16)
    assert [event["address"] for event in case.doorbell()] == addresses[:4]
    case.post(g.command(23))
    assert case.doorbell() == []
    case.ring = g.Ring(case, [(new_ring, 16)])
    moved = [case.post(g.command(23)) for _ in range(3)]
    # what a restart from the new low half under the old high half would find
    case.model.memory.write_dwords(0x0000_593F_C018_7E80, [0, 0, 0, (23 << 10) | 1])
    assert case.model.reg_write(m.REG_CRCR_LO, 0xC018_7E81) == []
    assert case.model.dequeue == 0x0000_593F_C018_7E80
    assert case.model.reg_write(m.REG_CRCR_HI, 0x0000_591F) == []
    assert [event["address"] for event in case.doorbell()] == moved


# zeroed memory at 0 would run as TRB Errors with cycle state 0; the error ends such a run
def test_doorbell_ignored_after_reset_until_crcr_write():
    model = m.CcmModel()
    model.memory.errors.add(0x40)
    assert model.doorbell() == [] and not model.halted
    model.memory.write_dwords(RING, [0, 0, 0, (m.ENABLE_SLOT << 10) | 1])
    model.reg_write(m.REG_CRCR_HI, RING >> 32)
    assert codes(model.reg_write(m.REG_CRCR_LO, (RING & 0xFFFFFFC0) | 1)) == []
    assert codes(model.doorbell()) == [m.SUCCESS]


def test_core_reset_drops_held_doorbell_and_bist_start():
    case = fresh()
    case.run(g.command(m.ENABLE_SLOT))
    case.model.memory.errors.add(0x40)
    for index, value in ((m.REG_DOORBELL, 1), (m.REG_MBIST, 1)):
        assert case.model.core_reset((index, value)) == []
        assert case.model.status() == 0 and not case.model.pointer_loaded
        assert case.model.doorbell() == []
    case.model.core_reset((m.REG_BW_BUDGET, 4321))
    assert case.model.reg_read(m.REG_BW_BUDGET) == 4321
    case.model.core_reset((m.REG_CRCR_LO, (RING & 0xFFFFFFC0) | 1))
    assert case.model.pointer_loaded and case.model.dequeue == RING & 0xFFFFFFFF


def test_enable_slot_takes_lowest_and_runs_out():
    case = fresh()
    assert case.enable(64) == list(range(1, 65))
    _, events = case.run(g.command(m.ENABLE_SLOT))
    assert events[0]["code"] == m.NO_SLOTS and events[0]["slot"] == 0
    _, events = case.run(g.command(m.DISABLE_SLOT, 17), g.command(m.ENABLE_SLOT))
    assert codes(events) == [m.SUCCESS, m.SUCCESS] and events[1]["slot"] == 17


def test_event_layout():
    case = fresh()
    addresses, events = case.run(g.command(m.ENABLE_SLOT))
    dwords = m.int_to_dwords(events[0]["data"], 4)
    assert dwords[0] == addresses[0] & 0xFFFFFFFF and dwords[1] == addresses[0] >> 32
    assert dwords[2] == m.SUCCESS << 24
    assert dwords[3] == (1 << 24) | (33 << 10)


def test_address_device_contexts_and_states():
    case = addressed()
    slot_context = case.model.current_context(KEY(1, 0))
    assert m.slot_state(slot_context) == m.SLOT_ADDRESSED
    assert m.field(slot_context[3], 7, 0) == 1
    assert m.context_entries(slot_context) == 1
    assert m.ep_state(case.model.current_context(KEY(1, 1))) == m.EP_RUNNING
    inputs = case.new_input(g.address_inputs())
    _, events = case.run(g.command(m.ADDRESS_DEVICE, 1, inputs))
    assert codes(events) == [m.CONTEXT_STATE_ERROR]
    case.enable(1)
    assert case.address(2, bsr=1)["code"] == m.SUCCESS
    assert m.slot_state(case.model.current_context(KEY(2, 0))) == m.SLOT_DEFAULT
    assert case.address(2, fresh=False)["code"] == m.SUCCESS


def test_address_device_rejects_bad_inputs_without_change():
    case = fresh()
    case.enable(1)
    case.new_device(1)
    before = dict(case.model.memory.words)
    for inputs in (g.address_inputs(add=1), g.address_inputs(port=9),
                   g.address_inputs(ep0=g.endpoint_context(m.EP_BULK_IN)),
                   g.address_inputs(ep0=g.control_endpoint(1025))):
        _, events = case.run(g.command(m.ADDRESS_DEVICE, 1, case.new_input(inputs)))
        assert codes(events) == [m.PARAMETER_ERROR]
    assert 1 not in case.model.base
    for address, value in before.items():
        if address < g.RING or g.DEVICE <= address < g.INPUT:
            assert case.model.memory.words[address] == value


def test_commands_need_enabled_slot_then_base():
    case = fresh()
    _, events = case.run(g.command(m.STOP_ENDPOINT, 3, dci=2), g.command(m.RESET_DEVICE, 70))
    assert codes(events) == [m.SLOT_NOT_ENABLED] * 2
    case.enable(1)
    _, events = case.run(g.command(m.STOP_ENDPOINT, 1, dci=2),
                         g.command(m.EVALUATE_CONTEXT, 1, g.INPUT))
    assert codes(events) == [m.CONTEXT_STATE_ERROR] * 2
    _, events = case.run(g.command(m.DISABLE_SLOT, 1))
    assert codes(events) == [m.SUCCESS]


def test_configure_rules():
    case = addressed()
    for drop, add, entries in ((1, 0x1D, 4), (0, 0x1F, 4), (0, 0x1C, 4), (0, 0x1D, 3)):
        inputs = g.configure_inputs(drop=drop, add=add, entries=entries,
                                    endpoints={**g.basic_endpoints(), 1: g.valid_ep0()})
        _, events = case.run(g.command(m.CONFIGURE_ENDPOINT, 1, case.new_input(inputs)))
        assert codes(events) == [m.PARAMETER_ERROR]
    wrong_direction = {**g.basic_endpoints(), 2: g.endpoint_context(m.EP_BULK_OUT)}
    inputs = g.configure_inputs(endpoints=wrong_direction)
    _, events = case.run(g.command(m.CONFIGURE_ENDPOINT, 1, case.new_input(inputs)))
    assert codes(events) == [m.PARAMETER_ERROR]
    assert case.configure(1, g.basic_endpoints())["code"] == m.SUCCESS
    slot_context = case.model.current_context(KEY(1, 0))
    assert m.slot_state(slot_context) == m.SLOT_CONFIGURED
    assert m.context_entries(slot_context) == 4
    assert m.ep_state(case.model.current_context(KEY(1, 3))) == m.EP_RUNNING


def test_endpoint_validation_limits():
    good = g.endpoint_context(m.EP_ISOCH_IN, packet=1024, burst=1, mult=1, esit=4096)
    assert m.endpoint_valid(good, 4)
    assert not m.endpoint_valid(g.endpoint_context(m.EP_ISOCH_IN, packet=1024, burst=1, mult=1,
                                                   esit=4097), 4)
    assert not m.endpoint_valid(good, 5)
    assert m.endpoint_valid(g.endpoint_context(m.EP_INTERRUPT_OUT, interval=15, esit=512), 3)
    assert not m.endpoint_valid(g.endpoint_context(m.EP_INTERRUPT_OUT, interval=16, esit=512), 3)
    assert not m.endpoint_valid(g.endpoint_context(m.EP_BULK_IN, mult=1), 2)
    assert not m.endpoint_valid(g.endpoint_context(m.EP_CONTROL), 2)
    assert not m.endpoint_valid(g.endpoint_context(m.EP_BULK_IN, dequeue=0xF), 2)


def test_bandwidth_drop_and_readd_fits():
    case = addressed((1, 2, 3))
    assert case.configure(1, {2: g.periodic(m.EP_ISOCH_IN, 6876)})["code"] == m.SUCCESS
    assert case.configure(2, {3: g.periodic(m.EP_INTERRUPT_OUT, 1024)})["code"] == m.SUCCESS
    event = case.configure(2, {3: g.periodic(m.EP_INTERRUPT_OUT, 2048)}, drops=(3,))
    assert event["code"] == m.SUCCESS
    assert case.model.reserved(1, 0, 5) == 8924


def test_bandwidth_two_adds_refused_together():
    case = addressed((1, 2, 3))
    assert case.configure(1, {2: g.periodic(m.EP_ISOCH_IN, 8000)})["code"] == m.SUCCESS
    adds = {2: g.periodic(m.EP_INTERRUPT_IN, 600), 4: g.periodic(m.EP_INTERRUPT_IN, 600)}
    assert case.configure(3, adds)["code"] == m.BANDWIDTH_ERROR
    assert case.model.reserved(1, 0, 0) == 8000
    assert case.configure(3, {2: g.periodic(m.EP_INTERRUPT_IN, 600)})["code"] == m.SUCCESS


def test_bandwidth_release_fits_under_lowered_budget():
    case = addressed((1, 2))
    assert case.configure(1, {2: g.periodic(m.EP_INTERRUPT_IN, 500, interval=1)})["code"] == 1
    case.reg_write(m.REG_BW_BUDGET, 100)
    event = case.configure(1, {2: g.periodic(m.EP_INTERRUPT_IN, 400, interval=1)}, drops=(2,))
    assert event["code"] == m.SUCCESS
    assert case.configure(1, {4: g.periodic(m.EP_INTERRUPT_IN, 1)})["code"] == m.BANDWIDTH_ERROR
    _, events = case.run(g.command(m.DISABLE_SLOT, 1))
    assert codes(events) == [m.SUCCESS] and not case.model.ledger


def test_bandwidth_add_without_drop_replaces_reservation():
    case = addressed((1, 2))
    assert case.configure(1, {2: g.periodic(m.EP_INTERRUPT_IN, 3000, interval=3)})["code"] == 1
    event = case.configure(1, {2: g.periodic(m.EP_INTERRUPT_IN, 4000, interval=2)})
    assert event["code"] == m.SUCCESS
    assert [case.model.reserved(1, 0, frame) for frame in (0, 4, 8)] == [4000, 4000, 4000]
    assert m.ep_state(case.model.current_context(KEY(1, 2))) == m.EP_RUNNING
    adds = {2: g.periodic(m.EP_INTERRUPT_IN, 5000, interval=2)}
    assert case.configure(2, adds)["code"] == m.SUCCESS
    assert case.configure(2, {4: g.periodic(m.EP_INTERRUPT_IN, 1)})["code"] == m.BANDWIDTH_ERROR
    assert case.configure(2, adds)["code"] == m.SUCCESS
    assert case.model.reserved(1, 0, 0) == 9000
    _, events = case.run(g.command(m.DISABLE_SLOT, 1), g.command(m.RESET_DEVICE, 2))
    assert codes(events) == [m.SUCCESS, m.SUCCESS] and not case.model.ledger


def test_added_endpoint_output_context_read_error():
    case = addressed()
    case.set_error(g.device_base(1) + 64, key=KEY(1, 2))
    event = case.configure(1, {2: g.periodic(m.EP_INTERRUPT_IN, 100)})
    assert event["code"] == m.TRB_ERROR and case.model.host_system_error
    assert not case.model.ledger and not event["written"]


def reserved_by_contexts(model):
    total = {}
    for slot in model.base:
        slot_context = model.current_context(KEY(slot, 0))
        for dci in range(1, 32):
            endpoint = model.current_context(KEY(slot, dci))
            if m.ep_state(endpoint) == m.EP_DISABLED:
                continue
            for index, payload in model._reservations(slot_context, endpoint).items():
                total[index] = total.get(index, 0) + payload
    return total


def test_configure_reserves_at_the_output_route():
    case = fresh()
    case.enable(1)
    assert case.address(1, port=2, route=0x21)["code"] == m.SUCCESS
    event = case.configure(1, {2: g.periodic(m.EP_INTERRUPT_IN, 300)}, port=2, route=0x4321)
    assert event["code"] == m.SUCCESS
    assert case.model.reserved(2, 2, 0) == 300 and case.model.reserved(2, 3, 0) == 0
    assert m.field(case.model.current_context(KEY(1, 0))[0], 19, 0) == 0x21
    _, events = case.run(g.command(m.DISABLE_SLOT, 1))
    assert codes(events) == [m.SUCCESS] and not case.model.ledger


def test_reset_device_releases_above_context_entries():
    case = fresh()
    case.enable(1)
    assert case.address(1, route=0x1)["code"] == m.SUCCESS
    assert case.configure(1, {4: g.periodic(m.EP_INTERRUPT_IN, 700)}, route=0x1)["code"] == 1
    assert case.configure(1, {2: g.endpoint_context(m.EP_BULK_IN)}, route=0x1)["code"] == 1
    assert m.context_entries(case.model.current_context(KEY(1, 0))) == 2
    _, events = case.run(g.command(m.RESET_DEVICE, 1))
    assert codes(events) == [m.SUCCESS] and not case.model.ledger
    assert m.ep_state(case.model.current_context(KEY(1, 4))) == m.EP_DISABLED
    assert case.address(1, route=0, fresh=False)["code"] == m.SUCCESS
    _, events = case.run(g.command(m.DISABLE_SLOT, 1))
    assert codes(events) == [m.SUCCESS] and not case.model.ledger


def test_random_case_of_90_rounds():
    case = g.random_case(seed=29, rounds=90)
    reserved = reserved_by_contexts(case.model)
    assert all(case.model.reserved(*index) >= payload for index, payload in reserved.items())
    assert len(case.model.events) == 202


def test_microframes_and_tiers():
    assert m.occupied_microframes(0) == list(range(32))
    assert m.occupied_microframes(3) == [0, 8, 16, 24]
    assert m.occupied_microframes(9) == [0]
    assert m.tier_class(g.slot_context(route=0)) == 0
    assert m.tier_class(g.slot_context(route=0x00102)) == 2
    assert m.tier_class(g.slot_context(route=0x12345)) == 3


def test_endpoint_state_commands():
    case = addressed()
    assert case.configure(1, g.basic_endpoints())["code"] == m.SUCCESS
    _, events = case.run(g.command(m.STOP_ENDPOINT, 1, dci=2), g.command(m.STOP_ENDPOINT, 1, dci=2),
                         g.command(m.SET_TR_DEQUEUE, 1, 0x1230 | 1, dci=2),
                         g.command(m.RESET_ENDPOINT, 1, dci=2),
                         g.command(m.RESET_ENDPOINT, 1, dci=0),
                         g.command(m.STOP_ENDPOINT, 1, dci=9))
    assert codes(events) == [m.SUCCESS, m.CONTEXT_STATE_ERROR, m.SUCCESS, m.CONTEXT_STATE_ERROR,
                             m.ENDPOINT_NOT_ENABLED, m.ENDPOINT_NOT_ENABLED]
    endpoint = case.model.current_context(KEY(1, 2))
    assert endpoint[2] == 0x1231 and endpoint[3] == 0
    halted = g.with_state(case.model.current_context(KEY(1, 3)), m.EP_HALTED)
    case.update(KEY(1, 3), halted[0:4])
    _, events = case.run(g.command(m.RESET_ENDPOINT, 1, dci=3))
    assert codes(events) == [m.SUCCESS]
    assert m.ep_state(case.model.memory.read_dwords(events[0]["written"][0][0], 8)) == m.EP_STOPPED


def test_failed_state_check_writes_context_back_as_read():
    case = addressed()
    assert case.configure(1, g.basic_endpoints())["code"] == m.SUCCESS
    steps = [
        (2, m.EP_HALTED, g.command(m.STOP_ENDPOINT, 1, dci=2)),
        (3, m.EP_HALTED, g.command(m.SET_TR_DEQUEUE, 1, 0x5670 | 1, dci=3)),
        (4, m.EP_ERROR, g.command(m.RESET_ENDPOINT, 1, dci=4)),
    ]
    for dci, state, trb in steps:
        stale = g.with_state(case.model.current_context(KEY(1, dci)), state)
        stale[2] = 0x9990 | (stale[2] & 1)
        case.update(KEY(1, dci), stale[0:4])
        _, events = case.run(trb)
        assert codes(events) == [m.CONTEXT_STATE_ERROR]
        address = case.model.context_address(1, dci)
        assert events[0]["written"] == [(address, KEY(1, dci), stale)]
        assert case.model.memory.read_dwords(address, 8) == stale
        assert KEY(1, dci) not in case.model.dirty


def test_failed_state_check_reads_context_once():
    case = addressed()
    assert case.configure(1, g.basic_endpoints())["code"] == m.SUCCESS
    _, events = case.run(g.command(m.RESET_ENDPOINT, 1, dci=2),
                         g.command(m.SET_TR_DEQUEUE, 1, 0x5670 | 1, dci=2),
                         g.command(m.STOP_ENDPOINT, 1, dci=2),
                         g.command(m.STOP_ENDPOINT, 1, dci=2))
    assert codes(events) == [m.CONTEXT_STATE_ERROR, m.CONTEXT_STATE_ERROR, m.SUCCESS,
                             m.CONTEXT_STATE_ERROR]
    assert all(event["reads"] == [KEY(1, 2)] for event in events)


def test_other_failures_write_nothing():
    case = addressed((1, 2))
    assert case.configure(1, g.basic_endpoints())["code"] == m.SUCCESS
    case.update(KEY(1, 5), [8, 9, 9, 9])
    _, events = case.run(g.command(m.STOP_ENDPOINT, 1, dci=5),
                         g.command(m.RESET_ENDPOINT, 1, dci=0),
                         g.command(m.STOP_ENDPOINT, 3, dci=2),
                         g.command(m.SET_TR_DEQUEUE, 1, 0x1230, dci=2))
    assert codes(events) == [m.ENDPOINT_NOT_ENABLED, m.ENDPOINT_NOT_ENABLED, m.SLOT_NOT_ENABLED,
                             m.CONTEXT_STATE_ERROR]
    assert not any(event["written"] for event in events[0:3])
    assert KEY(1, 5) in case.model.dirty
    assert m.ep_state(events[3]["written"][0][2]) == m.EP_RUNNING
    case.enable(1)
    _, events = case.run(g.command(m.STOP_ENDPOINT, 3, dci=2))
    assert codes(events) == [m.CONTEXT_STATE_ERROR] and not events[0]["written"]


def test_state_is_checked_after_the_holder_releases():
    case = addressed()
    halted = g.with_state(case.model.current_context(KEY(1, 1)), m.EP_HALTED)
    halted[2] = 0x5551
    case.lookup(KEY(1, 1), hold=True, release=halted[0:4])
    _, events = case.run(g.command(m.STOP_ENDPOINT, 1, dci=1))
    assert codes(events) == [m.CONTEXT_STATE_ERROR]
    assert case.model.stop_requests == [KEY(1, 1)]
    address = case.model.context_address(1, 1)
    assert case.model.memory.read_dwords(address, 4) == halted[0:4]


def test_reset_device_and_deconfigure():
    case = addressed()
    assert case.configure(1, g.basic_endpoints())["code"] == m.SUCCESS
    _, events = case.run(g.command(m.RESET_DEVICE, 1))
    assert codes(events) == [m.SUCCESS]
    slot_context = case.model.current_context(KEY(1, 0))
    assert m.slot_state(slot_context) == m.SLOT_DEFAULT and m.context_entries(slot_context) == 1
    assert all(m.ep_state(case.model.current_context(KEY(1, dci))) == 0 for dci in (2, 3, 4))
    assert not case.model.ledger
    assert case.address(1, fresh=False)["code"] == m.SUCCESS
    assert case.configure(1, g.basic_endpoints())["code"] == m.SUCCESS
    _, events = case.run(g.command(m.CONFIGURE_ENDPOINT, 1, flag9=1))
    assert codes(events) == [m.SUCCESS]
    assert m.slot_state(case.model.current_context(KEY(1, 0))) == m.SLOT_ADDRESSED
    assert not case.model.ledger


def test_evaluate_context_copies_fields():
    case = addressed()
    inputs = g.input_context(0, 3, g.slot_context(exit_latency=0x55, interrupter=9, port=3),
                             {1: g.control_endpoint(64)})
    _, events = case.run(g.command(m.EVALUATE_CONTEXT, 1, case.new_input(inputs)))
    assert codes(events) == [m.SUCCESS]
    slot_context = case.model.current_context(KEY(1, 0))
    assert m.field(slot_context[1], 15, 0) == 0x55 and m.field(slot_context[2], 31, 22) == 9
    assert m.root_port(slot_context) == 1
    assert m.field(case.model.current_context(KEY(1, 1))[1], 31, 16) == 64


def test_read_errors_give_trb_error():
    case = fresh()
    case.enable(1)
    case.new_device(1)
    case.set_error(g.DCBAA)
    _, events = case.run(g.command(m.ADDRESS_DEVICE, 1, case.new_input(g.address_inputs())))
    assert codes(events) == [m.TRB_ERROR] and case.model.host_system_error
    assert 1 not in case.model.base


def test_address_device_of_a_slot_with_a_base_takes_the_new_entry():
    case = fresh()
    case.enable(1)
    first = g.device_base(1)
    assert case.address(1, bsr=1)["code"] == m.SUCCESS
    progress = case.model.current_context(KEY(1, 1))
    progress[2] = 0x7771
    case.update(KEY(1, 1), progress[0:4])
    second = case.new_device(1, alternate=1)
    case.set_error(g.DCBAA)
    _, events = case.run(g.command(m.ADDRESS_DEVICE, 1, case.new_input(g.address_inputs())))
    assert codes(events) == [m.TRB_ERROR] and case.model.host_system_error
    assert case.model.base[1] == first and KEY(1, 1) in case.model.dirty
    assert m.slot_state(case.model.current_context(KEY(1, 0))) == m.SLOT_DEFAULT
    case.set_error(g.DCBAA, on=False)
    event = case.address(1, fresh=False)
    assert event["code"] == m.SUCCESS and event["base"] == second
    assert [written[0] for written in event["written"]] == [second, second + 32]
    assert case.model.memory.read_dwords(first + 32, 4) == progress[0:4]
    assert not case.model.dirty and case.model.cached == {KEY(1, 0), KEY(1, 1)}
    _, events = case.run(g.command(m.RESET_DEVICE, 1))
    assert codes(events) == [m.SUCCESS]
    case.update(KEY(1, 1), progress[0:4])
    case.set_dcbaa(1, first)
    event = case.address(1, fresh=False)
    assert event["code"] == m.SUCCESS and event["base"] == first
    assert case.model.memory.read_dwords(second + 32, 4) == progress[0:4]
    assert m.slot_state(case.model.memory.read_dwords(first, 8)) == m.SLOT_ADDRESSED


def test_lookup_holds_and_scoreboard():
    case = addressed((1, 2))
    model = case.model
    assert model.lookup(KEY(3, 0)) is None
    assert model.lookup(KEY(1, 2), hold=True) is not None
    assert model.lookup(KEY(1, 2), hold=True) is None
    assert model.lookup(KEY(1, 2)) is not None
    keys = [KEY(slot, dci) for slot in (1, 2) for dci in range(3, 32)][:m.SB_ENTRIES - 1]
    for key in keys:
        assert model.lookup(key, hold=True) is not None
    assert model.lookup(KEY(2, 31), hold=True) is None
    model.update(KEY(1, 2), [1, 2, 3, 4], release=True)
    assert model.lookup(KEY(2, 31), hold=True) is not None
    assert model.lookup(KEY(1, 2))[0:4] == [1, 2, 3, 4]


def test_waiting_command_makes_holds_busy_not_plain_lookups():
    case = addressed()
    model = case.model
    assert model.lookup(KEY(1, 1), hold=True) is not None
    assert model.wait_on([KEY(1, 1)]) == [KEY(1, 1)]
    assert model.lookup(KEY(1, 1), hold=True) is None
    assert model.lookup(KEY(1, 1)) is not None
    model.stop_waiting()


def test_stop_endpoint_waits_for_holder_release():
    case = addressed()
    progress = case.model.current_context(KEY(1, 1))
    progress[2] = 0x4441
    case.lookup(KEY(1, 1), hold=True, release=progress[0:4])
    _, events = case.run(g.command(m.STOP_ENDPOINT, 1, dci=1))
    assert codes(events) == [m.SUCCESS]
    assert case.model.stop_requests == [KEY(1, 1)]
    endpoint = case.model.current_context(KEY(1, 1))
    assert endpoint[2] == 0x4441 and m.ep_state(endpoint) == m.EP_STOPPED


def test_holder_without_release_deadlocks():
    case = addressed()
    case.model.lookup(KEY(1, 1), hold=True)
    try:
        case.run(g.command(m.STOP_ENDPOINT, 1, dci=1))
    except m.Deadlock:
        return
    raise AssertionError("a stop endpoint completed while its key stayed held")


def test_disable_slot_drops_dirty_lines():
    case = addressed()
    case.update(KEY(1, 1), [9, 9, 9, 9])
    _, events = case.run(g.command(m.DISABLE_SLOT, 1))
    assert codes(events) == [m.SUCCESS] and not events[0]["written"]
    assert not case.model.dirty and 1 not in case.model.base


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
