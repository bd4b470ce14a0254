#!/usr/bin/env python3
# ------------------------------------------------------------------
# selftest.py  Checks of the reference model and its vectors
# ------------------------------------------------------------------
#
# With --wrong, the first committed expectation is altered before it is compared,
# and the run must end in FAIL.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import balsa_me_model as model
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL " + text)


# ------------------------------------------------------------------
# Arithmetic and field widths
# ------------------------------------------------------------------

def test_arithmetic():
    check(abs(32 + 512) + abs(16 + 512) == 1072, "largest L1")
    check(model.candidate_cost(0, 32, 16, -512, -512, 255) == model.COST_MAX, "product 273,360 clamps")
    check(model.candidate_cost(65280, 32, 16, -512, -512, 255) == model.COST_MAX, "largest sum clamps")
    check(model.candidate_cost(0, 0, 0, -512, -512, 255) == 261120, "below the clamp")
    check(model.candidate_cost(1023, 0, 0, -512, -512, 255) == 262143, "exactly at the clamp")
    check(model.candidate_cost(1022, 0, 0, -512, -512, 255) == 262142, "one below the clamp")
    check(model.candidate_cost(500, 3, -4, 3, -4, 200) == 500, "zero distance")
    check(model.raster(-32, -16) == 0 and model.raster(32, 16) == 2144, "raster range")

    order = list(model.hardware_order(0x5))
    check(len(order) == 2 * 2145, "candidates per slot")
    check(len(set(order)) == len(order), "no candidate twice")
    check(max(dx for _, dx, _ in order) == 32, "pass 4 keeps dx 32 only")

    word = model.pack_result(0xC3, 2, -32, 16, 262143, 65280, 0xA, True, False)
    fields = model.unpack_result(word)
    check(fields["dx"] == -32 and fields["dy"] == 16 and fields["cost"] == 262143, "result fields")
    check(fields["sad"] == 65280 and fields["searched"] == 0xA and fields["requeued"] == 1, "result flags")
    check(word >> 63 == 0, "bit 63 clear")
    descriptor = model.unpack_descriptor(model.pack_descriptor(7, 255, 0x9, -512, 511, 255))
    check(descriptor == {"tag": 7, "centre": 255, "request": 9, "pred_x": -512, "pred_y": 511,
                         "lambda": 255}, "descriptor fields")


def test_ties():
    flat = gen_cases.constant_columns(10)
    block = [[12] * 16 for _ in range(16)]
    result, bests = model.search(1, block, [flat, flat, flat, flat], 0xE, 0, 0, 0)
    fields = model.unpack_result(result)
    check(fields["slot"] == 1 and fields["dx"] == -32 and fields["dy"] == -16, "all equal picks raster 0, lowest slot")
    check(fields["sad"] == 512, "flat SAD")

    result, _ = model.search(2, block, [flat, flat, flat, flat], 0x6, 4, 4, 5)
    fields = model.unpack_result(result)
    check(fields["slot"] == 1 and (fields["dx"], fields["dy"]) == (4, 4), "predictor wins on equal SAD")


# ------------------------------------------------------------------
# Invalidation, re-queue and withdrawal
# ------------------------------------------------------------------

def scorer(block, searched):
    bests = {s: (100 + s, 0, 100, 0, 0) for s in range(4) if (searched >> s) & 1}
    return model.select(block.tag, bests, searched, block.requeued)


def engine_with(slots):
    engine = model.Engine(scorer)
    for s, (frame, valid, long_term, acknowledged) in enumerate(slots):
        engine.write_slot(s, frame, valid, long_term, acknowledged)
    return engine


def test_lost_frame_mask():
    engine = engine_with([(10, True, False, False), (9, True, False, False),
                          (0xFFFF, True, True, True), (3, True, True, False)])
    check(engine.lost_frame(10) == 0x1, "frames at or after F, unacknowledged only")
    engine = engine_with([(2, True, False, False), (0xFFF0, True, False, False),
                          (0x8010, True, False, False), (5, False, False, False)])
    check(engine.lost_frame(0xFFF0) == 0x3, "frame numbers compared modulo 2^16")


def test_withdrawal_with_finished_younger():
    # review case 1
    engine = engine_with([(1, True, True, True), (5, True, False, False),
                          (5, True, False, False), (1, True, True, True)])
    a = engine.accept(1, 10, 0x2)
    b = engine.accept(2, 11, 0x4)
    engine.finish_search(0xF)
    engine.finish_search(0xF)
    check(a.state == "at_port" and b.state == "finished", "A at the port, B finished")
    engine.write_slot(1, 5, False, False, False)
    check(a.state == "queued" and b.state == "queued", "both searched again")
    check(a.slot_set == 0x9 and a.requeued and b.slot_set == 0x4 and not b.requeued, "slot sets")
    engine.finish_search(0xF)
    engine.finish_search(0xF)
    first = model.unpack_result(engine.transfer())
    second = model.unpack_result(engine.transfer())
    check(first["tag"] == 1 and first["requeued"] == 1 and first["searched"] == 0x9, "A first, re-queued")
    check(second["tag"] == 2 and second["requeued"] == 0, "B second")


def test_second_invalidation():
    # review case 4
    engine = engine_with([(5, True, False, False), (1, True, False, False),
                          (1, True, True, True), (2, True, True, True)])
    a = engine.accept(1, 10, 0x1)
    engine.lost_frame(5)
    check(a.slot_set == 0xC and a.requeued, "moved to slots 2 and 3")
    engine.write_slot(2, 1, False, True, True)
    check(a.slot_set == 0x8, "moved again to slot 3")
    engine.finish_search(0xF)
    fields = model.unpack_result(engine.transfer())
    check(fields["slot"] == 3 and fields["searched"] == 0x8, "result names slot 3")
    engine.write_slot(3, 2, False, True, True)
    b = engine.accept(2, 11, 0x1)
    engine.finish_search(0xF)
    fields = model.unpack_result(engine.transfer())
    check(fields["no_reference"] == 1 and fields["searched"] == 0 and fields["requeued"] == 0,
          "slot 0 invalid at search: no reference, not re-queued")


def test_result_names_valid_slot():
    # review case 6
    engine = engine_with([(5, True, False, False), (1, True, False, False),
                          (1, True, True, True), (2, True, True, True)])
    a = engine.accept(1, 10, 0x5)
    engine.finish_search(0x4)
    fields = model.unpack_result(a.result)
    check(fields["slot"] == 2 and fields["searched"] == 0x4, "names slot 2")
    engine.lost_frame(5)
    check(a.state == "at_port" and not a.requeued, "result stands")
    fields = model.unpack_result(engine.transfer())
    check(fields["requeued"] == 0 and fields["tag"] == 1, "first result, requeued clear")
    check(engine.blocks == [], "no second result")


def test_withdrawal():
    engine = engine_with([(5, True, False, False), (1, True, False, False),
                          (1, False, True, True), (2, True, True, True)])
    a = engine.accept(1, 10, 0x1)
    b = engine.accept(2, 11, 0x2)
    c = engine.accept(3, 12, 0x1)
    engine.finish_search(0xF)
    engine.finish_search(0xF)
    engine.lost_frame(5)
    check(a.state == "queued" and b.state == "queued" and c.state == "queued", "withdrawn and discarded")
    check(a.slot_set == 0x8 and b.slot_set == 0x2 and c.slot_set == 0x8, "slot sets after re-queue")
    for _ in range(3):
        engine.finish_search(0xF)
        engine.transfer()
    tags = [model.unpack_result(w)["tag"] for w in engine.delivered]
    check(tags == [1, 2, 3], "queue order kept")
    names = [model.unpack_result(w)["slot"] for w in engine.delivered]
    check(names == [3, 1, 3], "no result names slot 0")


def test_no_reference():
    engine = engine_with([(5, True, False, False), (5, True, False, False),
                          (5, False, False, False), (5, False, False, False)])
    a = engine.accept(1, 10, 0x3)
    engine.lost_frame(0)
    engine.finish_search(0xF)
    fields = model.unpack_result(engine.transfer())
    check(fields["no_reference"] == 1 and fields["requeued"] == 1 and fields["searched"] == 0, "all slots lost")
    check(fields["slot"] == 0 and fields["cost"] == 0 and fields["sad"] == 0, "no_reference zeros")


# ------------------------------------------------------------------
# Committed vectors
# ------------------------------------------------------------------

def test_vectors(wrong):
    windows, blocks, variants = gen_cases.build()
    with open(os.path.join(CASES, "expect.hex")) as f:
        expected = [int(line, 16) for line in f.read().split()]
    if wrong:
        expected[0] ^= 1 << 23
    tables = {}
    for index, (w, b, request, pred_x, pred_y, lam) in enumerate(variants):
        bests = {}
        for slot in range(4):
            if (request >> slot) & 1:
                key = (w, b, slot)
                if key not in tables:
                    tables[key] = model.sad_table(blocks[b], windows[w][slot])
                bests[slot] = model.best_in_slot(tables[key], pred_x, pred_y, lam)
        result = model.select(0xA0 + index, bests, request)
        check(result == expected[5 * index], "variant %d result" % index)

    seen = {}
    for index, (w, b, request, pred_x, pred_y, lam) in enumerate(variants):
        fields = model.unpack_result(expected[5 * index])
        if fields["cost"] == model.COST_MAX:
            check((fields["dx"], fields["dy"]) == (-32, -16), "variant %d saturated picks raster 0" % index)
            lowest = (request & -request).bit_length() - 1
            check(fields["slot"] == lowest, "variant %d saturated picks the lowest slot" % index)
        seen[fields["cost"] == model.COST_MAX] = True
    check(len(seen) == 2, "vectors hold saturated and unsaturated costs")


def main():
    wrong = "--wrong" in sys.argv
    test_arithmetic()
    test_ties()
    test_lost_frame_mask()
    test_withdrawal_with_finished_younger()
    test_second_invalidation()
    test_result_names_valid_slot()
    test_withdrawal()
    test_no_reference()
    test_vectors(wrong)
    if failures:
        print("MODEL SELFTEST FAIL (%d)" % len(failures))
        sys.exit(1)
    print("MODEL SELFTEST PASS")


if __name__ == "__main__":
    main()
