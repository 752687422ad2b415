"""Lines as the router writes them in its detailed route log."""

import router_log

PASSES = ("[INFO DRT-0199]   Number of violations = 4318.\n"
          "[INFO DRT-0199]   Number of violations = 58.\n"
          "[INFO DRT-0199]   Number of violations = 0.\n")


def test_counts_of_every_pass_in_order():
    assert router_log.violation_counts(PASSES) == ["4318", "58", "0"]


def test_log_cut_before_the_first_count_gives_none():
    assert router_log.violation_counts("[INFO DRT-0194] Start detail routing.\n") == []


def test_written_log_reads_back():
    assert router_log.violation_counts(router_log.route_log([4, 2])) == ["4", "2"]
