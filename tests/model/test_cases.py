# ============================================================================
# test_cases.py    Checks of the bench vector generator
# ============================================================================

import sys
import unittest
from pathlib import Path

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
sys.path.insert(0, str(CASES))
import gen_cases  # noqa: E402


def noisy_case(quiet_tail):
    """Low thresholds, so that the background gives records in every line,
    all of which the port may drop, as on a saturated port."""
    case = gen_cases.Case("flight", 2, seed=29)
    case.start(ctrl=0x1 | 0x4, cfar_k=40, min_resp=20)
    case.blank(10)
    if quiet_tail:
        case.sync_idle()
        case.write(gen_cases.MIN_RESP, 2047)
    case.finish(end=False)
    for record in case.records:
        record["flags"] |= gen_cases.FLAG_OPTIONAL | gen_cases.FLAG_COUNTED
    return case


class DropRecordCheck(unittest.TestCase):

    # Bad case: the tail still has hits, so the line left in the pipeline
    # holds records that the chip may already have dropped
    def test_records_in_flight(self):
        case = noisy_case(quiet_tail=False)
        self.assertTrue(case.in_flight[0])
        with self.assertRaisesRegex(ValueError, "still in the pipeline at an exact DROP_REC check"):
            case.check_flight()

    def test_quiet_tail(self):
        case = noisy_case(quiet_tail=True)
        self.assertEqual(case.in_flight, [[]])
        self.assertGreater(len(case.records), 100)
        case.check_flight()

    def test_bound_only(self):
        case = gen_cases.Case("bound", 2, seed=29)
        case.start(ctrl=0x1 | 0x4, cfar_k=40, min_resp=20)
        case.blank(10)
        case.sync_idle()
        case.check_drop_rec(at_most=True)
        self.assertEqual(case.in_flight, [])


def tie_case(ties):
    case = gen_cases.Case("ties", 2, seed=7)
    case.start(ctrl=0x1 | 0x4, min_resp=64)
    case.level_bits = True
    case.blank(8)
    if ties:
        case.sync_idle()
        case.write(gen_cases.CMD, gen_cases.CMD_RESTART)
        gen_cases.near_ties(case)
    case.finish()
    case.mark_collisions()
    return case


class LevelBits(unittest.TestCase):

    # Bad case: records of the background alone, where the two orientations'
    # levels are never within a few counts of each other
    def test_without_ties(self):
        with self.assertRaisesRegex(ValueError, "no exact record is decided by level bit"):
            tie_case(ties=False).check_level_bits((0, 1))

    def test_near_ties(self):
        case = tie_case(ties=True)
        case.check_level_bits((0, 1))
        levels = {(record["value"] >> 11 & 7, record["value"] & 0x7FF) for record in case.records
                  if record["decides"]}
        self.assertEqual(levels, {(0, 127), (0, 128), (1, 128), (1, 127)})


if __name__ == "__main__":
    unittest.main()
