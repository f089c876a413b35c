import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from tme_model import DEFERRED, MATCH, NO_MATCH, WORD, Model, Post, RuleError, unwrap


def model_with(*posts, window=2048):
    model = Model(window)
    for seq, (match, ignore, handle) in enumerate(posts):
        model.post(seq + 1, seq, match, ignore, handle)
    return model


def no_match(bound):
    return bound << 32


def deferred(bound, cursor):
    return bound << 32 | cursor


# matching

def test_ignore_mask_is_wildcard():
    post = Post(0, 0, 0x1234, 0xFF, 0)
    assert post.matches(0x1299)
    assert not post.matches(0x1334)
    assert Post(0, 0, 0, (1 << 64) - 1, 0).matches(0xDEAD)


def test_oldest_match_wins():
    model = model_with((1, 0, 0x10), (2, 0, 0x20), (1, 0, 0x11))
    model.probe(10, 1, 1, 3)
    with pytest.raises(RuleError):
        model.result(15, MATCH, 1, 0x11)
    model.result(15, MATCH, 1, 0x10)
    model.probe(20, 2, 1, 3)
    model.result(25, MATCH, 2, 0x11)


def test_consumed_post_never_returned_again():
    model = model_with((1, 0, 0x10))
    model.probe(10, 1, 1, 1)
    model.result(15, MATCH, 1, 0x10)
    model.probe(20, 2, 1, 1)
    with pytest.raises(RuleError):
        model.result(25, MATCH, 2, 0x10)
    model.result(25, NO_MATCH, 2, no_match(1))


def test_no_match_only_without_visible_live_match():
    model = model_with((1, 0, 0x10))
    model.probe(10, 1, 1, 1)
    with pytest.raises(RuleError):
        model.result(15, NO_MATCH, 1, no_match(1))
    with pytest.raises(RuleError):
        model.result(15, NO_MATCH, 1, no_match(1) | 7)


# visibility

def test_post_at_probe_edge_is_not_seen():
    model = Model()
    model.post(10, 0, 5, 0, 0x50)
    model.probe(10, 1, 5, 0)
    with pytest.raises(RuleError):
        model.result(16, MATCH, 1, 0x50)
    model.result(16, NO_MATCH, 1, no_match(0))


def test_probe_bound_and_sequence_are_checked():
    model = Model()
    with pytest.raises(RuleError):
        model.post(1, 1, 0, 0, 0)
    model.post(1, 0, 0, 0, 0)
    with pytest.raises(RuleError):
        model.post(1, 1, 0, 0, 0)
    with pytest.raises(RuleError):
        model.probe(1, 1, 0, 1)
    model.probe(2, 1, 0, 1)


def test_sequence_numbers_wrap():
    assert unwrap(5, WORD + 3) == WORD + 5
    assert unwrap(WORD - 1, WORD + 2) == WORD - 1
    assert unwrap(7, 9) == 7


# two probes in flight

def test_first_accepted_probe_is_served_first():
    model = model_with((5, 0, 0x50), (5, 0, 0x51))
    model.probe(10, 1, 5, 2)
    model.probe(11, 2, 5, 2)
    with pytest.raises(RuleError):
        model.result(15, MATCH, 2, 0x50)
    model.result(15, MATCH, 2, 0x51)
    model.result(17, MATCH, 1, 0x50)


def test_out_of_order_result_binds_the_earlier_probe():
    model = model_with((5, 0, 0x50))
    model.probe(10, 1, 5, 1)
    model.probe(11, 2, 5, 1)
    model.result(15, NO_MATCH, 2, no_match(1))
    with pytest.raises(RuleError):
        model.result(17, NO_MATCH, 1, no_match(1))
    model.result(17, MATCH, 1, 0x50)


def test_later_probe_takes_post_behind_deferral():
    model = model_with((1, 0, 0x10), (5, 0, 0x51), window=1)
    model.probe(10, 1, 5, 2)
    model.probe(11, 2, 5, 2)
    model.result(15, MATCH, 2, 0x51)
    with pytest.raises(RuleError):
        model.result(30, MATCH, 1, 0x51)
    with pytest.raises(RuleError):
        model.result(30, DEFERRED, 1, deferred(2, 2))
    model.result(30, DEFERRED, 1, deferred(2, 1))


# bounded search

def test_deferred_cursor_and_bound():
    model = model_with((1, 0, 0x10), (2, 0, 0x20), (3, 0, 0x30), window=1)
    model.probe(10, 1, 9, 3)
    for data in (deferred(3, 3), deferred(2, 1), deferred(3, 0), deferred(3, WORD - 1)):
        with pytest.raises(RuleError):
            model.result(20, DEFERRED, 1, data)
    model.result(20, DEFERRED, 1, deferred(3, 2))

    model.probe(30, 2, 2, 3)
    with pytest.raises(RuleError):
        model.result(40, DEFERRED, 2, deferred(3, 2))
    model.result(40, DEFERRED, 2, deferred(3, 1))


def test_no_deferral_without_posts_outside():
    model = model_with((1, 0, 0x10), (2, 0, 0x20))
    model.probe(10, 1, 9, 2)
    with pytest.raises(RuleError):
        model.result(20, DEFERRED, 1, deferred(2, 1))
    model.result(20, NO_MATCH, 1, no_match(2))


# resume

def test_resume_sees_posts_after_the_probe():
    model = model_with((1, 0, 0x10), (2, 0, 0x20), window=1)
    model.probe(10, 1, 9, 2)
    model.result(20, DEFERRED, 1, deferred(2, 1))
    model.post(30, 2, 9, 0, 0x90)
    model.resume(40, 1, 9, 1)
    model.result(60, MATCH, 1, 0x90)


@pytest.mark.parametrize("handle", [0x11, 0x13])
def test_resume_may_skip_outside_posts_below_cursor(handle):
    model = model_with((7, 0, 0x70), (1, 0, 0x11), (2, 0, 0x12), (1, 0, 0x13), window=1)
    model.resume(10, 1, 1, 2)
    with pytest.raises(RuleError):
        model.result(30, NO_MATCH, 1, no_match(4))
    model.result(30, MATCH, 1, handle)


def test_resume_may_end_without_outside_posts_below_cursor():
    model = model_with((7, 0, 0x70), (1, 0, 0x11), (2, 0, 0x12), (2, 0, 0x13), window=1)
    model.resume(10, 1, 1, 2)
    model.result(30, NO_MATCH, 1, no_match(4))


def test_resume_always_finds_window_posts():
    model = model_with((1, 0, 0x10), (2, 0, 0x11), (2, 0, 0x12), window=2)
    model.resume(10, 1, 1, 2)
    with pytest.raises(RuleError):
        model.result(30, NO_MATCH, 1, no_match(3))
    model.result(30, MATCH, 1, 0x10)


def test_resume_bound_lies_between_launch_and_result():
    model = model_with((1, 0, 0x10))
    model.resume(10, 1, 7, 0)
    model.post(20, 1, 2, 0, 0x20)
    model.post(30, 2, 3, 0, 0x30)
    for bound in (0, 4):
        with pytest.raises(RuleError):
            model.result(30, NO_MATCH, 1, no_match(bound))
    model.result(30, NO_MATCH, 1, no_match(2))


def test_resume_never_defers():
    model = model_with((1, 0, 0x10))
    model.resume(10, 1, 7, 0)
    with pytest.raises(RuleError):
        model.result(30, DEFERRED, 1, deferred(1, 0))


@pytest.mark.parametrize("first", [1, 2])
def test_resume_and_probe_in_either_order(first):
    model = model_with((5, 0, 0x50), (5, 0, 0x51))
    model.resume(10, 1, 5, 0)
    model.probe(12, 2, 5, 2)
    if first == 1:
        model.result(20, MATCH, 1, 0x50)
        model.result(22, MATCH, 2, 0x51)
    else:
        model.result(20, MATCH, 2, 0x50)
        model.result(22, MATCH, 1, 0x51)
    assert not model.pending()


def test_resume_answered_before_probe_comes_first():
    model = model_with((5, 0, 0x50), (5, 0, 0x51))
    model.resume(10, 1, 5, 0)
    model.result(20, MATCH, 1, 0x50)
    model.probe(22, 2, 5, 2)
    with pytest.raises(RuleError):
        model.result(30, MATCH, 2, 0x50)
    model.result(30, MATCH, 2, 0x51)


# stream read error of a resume

def stream_posts(window=4):
    return model_with((1, 0, 0x10), (1, 0, 0x11), (1, 0, 0x12), (1, 0, 0x13), (2, 0, 0x24), (3, 0, 0x35),
                      (3, 0, 0x36), (3, 0, 0x37), window=window)


def deferred_probe():
    model = stream_posts()
    model.probe(10, 1, 3, 8)
    model.result(30, DEFERRED, 1, deferred(8, 5))
    return model


@pytest.mark.parametrize("cursor, data", [(5, deferred(8, 5)), (4, deferred(8, 4)), (4, deferred(8, 5))])
def test_resume_deferred_at_failed_burst_or_own_cursor(cursor, data):
    model = deferred_probe()
    model.resume(40, 1, 3, cursor)
    model.result(60, DEFERRED, 1, data)
    model.resume(70, 1, 3, cursor)
    model.result(90, MATCH, 1, 0x35)


@pytest.mark.parametrize("data", [deferred(8, 4), deferred(8, 6), deferred(8, 8), deferred(7, 5), deferred(9, 5)])
def test_resume_deferred_cursor_and_bound_are_checked(data):
    model = deferred_probe()
    model.resume(40, 1, 3, 5)
    with pytest.raises(RuleError):
        model.result(60, DEFERRED, 1, data)


def test_resume_deferred_only_outside_the_window():
    model = stream_posts(window=6)
    model.resume(40, 1, 3, 0)
    for cursor in (4, 5):
        with pytest.raises(RuleError):
            model.result(60, DEFERRED, 1, deferred(8, cursor))
    model.result(60, MATCH, 1, 0x35)


def test_resume_deferred_bound_lies_between_launch_and_result():
    model = deferred_probe()
    model.resume(40, 1, 3, 5)
    model.post(45, 8, 3, 0, 0x38)
    for bound in (7, 10):
        with pytest.raises(RuleError):
            model.result(60, DEFERRED, 1, deferred(bound, 5))
    model.result(60, DEFERRED, 1, deferred(9, 5))


def test_resume_deferral_consumes_nothing():
    model = deferred_probe()
    model.resume(40, 1, 3, 6)
    model.probe(41, 2, 3, 8)
    model.result(50, MATCH, 2, 0x35)
    model.result(60, DEFERRED, 1, deferred(8, 6))
    model.probe(70, 3, 3, 8)
    model.result(80, MATCH, 3, 0x36)


# stream read error on the burst that begins at the bound

def probe_with_posts_behind():
    model = stream_posts()
    model.probe(10, 1, 9, 8)
    for seq in range(8, 12):
        model.post(11 + seq, seq, 9, 0, 0x90 + seq)
    return model


def test_probe_read_error_below_its_bound_defers():
    model = probe_with_posts_behind()
    model.result(40, DEFERRED, 1, deferred(8, 4))


@pytest.mark.parametrize("data", [deferred(8, 8), deferred(12, 8)])
def test_probe_read_error_at_its_bound_does_not_defer(data):
    model = probe_with_posts_behind()
    with pytest.raises(RuleError):
        model.result(40, DEFERRED, 1, data)
    model.result(40, NO_MATCH, 1, no_match(8))


@pytest.mark.parametrize("data", [deferred(8, 8), deferred(12, 12)])
def test_resume_read_error_at_its_bound_does_not_defer(data):
    model = stream_posts()
    model.resume(10, 1, 9, 4)
    for seq in range(8, 12):
        model.post(11 + seq, seq, 8, 0, 0x80 + seq)
    with pytest.raises(RuleError):
        model.result(40, DEFERRED, 1, data)
    model.result(40, NO_MATCH, 1, no_match(8))


# resets

def test_core_reset_drops_posts_and_requests():
    model = model_with((5, 0, 0x50), (6, 0, 0x60))
    model.probe(10, 1, 5, 2)
    model.resume(11, 2, 6, 0)
    model.reset(20, "core")
    assert not model.pending()
    with pytest.raises(RuleError):
        model.result(30, MATCH, 1, 0x50)
    model.probe(30, 1, 5, 0)
    model.result(36, NO_MATCH, 1, no_match(0))


def test_sequence_numbers_restart_after_core_reset():
    model = model_with((5, 0, 0x50), (6, 0, 0x60))
    model.reset(20, "core")
    with pytest.raises(RuleError):
        model.post(30, 2, 5, 0, 0x51)
    model.post(30, 0, 5, 0, 0x51)
    with pytest.raises(RuleError):
        model.probe(31, 1, 5, 3)
    model.probe(31, 1, 5, 1)
    model.result(37, MATCH, 1, 0x51)


def test_transfer_at_reset_edge_comes_before_the_reset():
    model = model_with((5, 0, 0x50))
    model.probe(10, 1, 5, 1)
    model.result(20, MATCH, 1, 0x50)
    model.probe(20, 2, 5, 1)
    model.reset(20, "core")
    with pytest.raises(RuleError):
        model.post(20, 0, 5, 0, 0x51)


@pytest.mark.parametrize("kind", ["post", "probe", "resume", "result"])
def test_no_transfer_while_core_in_reset(kind):
    model = model_with((5, 0, 0x50))
    model.probe(10, 1, 5, 1)
    model.reset(20, "core")
    with pytest.raises(RuleError, match="in reset"):
        if kind == "post":
            model.post(25, 0, 5, 0, 0x51)
        elif kind == "probe":
            model.probe(25, 2, 5, 0)
        elif kind == "resume":
            model.resume(25, 2, 5, 0)
        else:
            model.result(25, MATCH, 1, 0x50)


def test_first_transfers_after_core_reset():
    model = Model()
    model.reset(20, "core")
    model.post(26, 0, 5, 0, 0x50)
    model.probe(26, 1, 5, 0)
    model.resume(27, 2, 5, 0)
    model.result(32, NO_MATCH, 1, no_match(0))
    model.result(40, MATCH, 2, 0x50)


def test_lite_reset_keeps_requests_in_flight():
    model = model_with((5, 0, 0x50), (5, 0, 0x51))
    model.resume(10, 1, 5, 0)
    model.probe(11, 2, 5, 2)
    model.reset(12, "lite")
    model.post(13, 2, 5, 0, 0x52)
    model.probe(14, 3, 5, 3)
    assert len(model.pending()) == 3
    model.result(16, MATCH, 2, 0x50)
    model.result(18, MATCH, 3, 0x51)
    model.result(30, MATCH, 1, 0x52)
    assert not model.pending()


def test_no_resume_while_lite_in_reset():
    model = model_with((5, 0, 0x50))
    model.reset(12, "lite")
    model.probe(13, 2, 6, 1)
    model.result(19, NO_MATCH, 2, no_match(1))
    with pytest.raises(RuleError, match="in reset"):
        model.resume(22, 1, 5, 0)
    model.resume(23, 1, 5, 0)
    model.result(40, MATCH, 1, 0x50)


# one reset input falls in the cycle in which the other rises

def test_core_reset_as_lite_reset_ends():
    model = model_with((5, 0, 0x50), (6, 0, 0x60))
    model.reset(12, "lite")
    model.probe(13, 1, 5, 2)
    model.result(19, MATCH, 1, 0x50)
    model.reset(25, "core")
    with pytest.raises(RuleError, match="in reset"):
        model.post(30, 0, 7, 0, 0x70)
    with pytest.raises(RuleError, match="in reset"):
        model.resume(30, 2, 7, 0)
    model.post(31, 0, 7, 0, 0x70)
    model.probe(31, 3, 7, 0)
    model.resume(31, 2, 7, 0)
    model.result(37, NO_MATCH, 3, no_match(0))
    model.result(45, MATCH, 2, 0x70)
    assert not model.pending()


def test_lite_reset_as_core_reset_ends():
    model = model_with((5, 0, 0x50))
    model.probe(10, 1, 5, 1)
    model.reset(20, "core")
    model.post(26, 0, 6, 0, 0x60)
    model.probe(26, 2, 6, 0)
    model.reset(28, "lite")
    model.result(32, NO_MATCH, 2, no_match(0))
    with pytest.raises(RuleError, match="in reset"):
        model.resume(38, 3, 6, 0)
    model.resume(39, 3, 6, 0)
    model.result(50, MATCH, 3, 0x60)
    assert not model.pending()


def test_unknown_reset_domain():
    with pytest.raises(RuleError):
        Model().reset(1, "axi")


# trace order and tags

def test_requests_and_results_are_paired_by_tag():
    model = model_with((1, 0, 0x10))
    model.probe(10, 1, 1, 1)
    with pytest.raises(RuleError):
        model.probe(11, 1, 1, 1)
    with pytest.raises(RuleError):
        model.result(15, MATCH, 2, 0x10)
    with pytest.raises(RuleError):
        model.result(9, MATCH, 1, 0x10)
    model.result(15, MATCH, 1, 0x10)


# random legal traces

def serial_engine(seed, steps=300, keys=5):
    # serves each request whole at one cycle of its lifetime, probes in
    # acceptance order, and lets results leave in any order
    rng = random.Random(seed)
    posts = []
    requests = []
    events = []
    resume_free = 0
    for cycle in range(1, steps):
        if rng.random() < 0.5:
            ignore = rng.choice([0] * 18 + [0xF0, (1 << 64) - 1])
            posts.append(Post(len(posts), cycle, rng.randrange(keys), ignore, 0x100 + len(posts)))
            events.append((cycle, "post", posts[-1]))
        if rng.random() < 0.3:
            result = cycle + rng.randint(2, 10)
            requests.append((cycle + 0.5, "probe", len(requests), rng.randrange(keys), cycle, result))
        if cycle >= resume_free and rng.random() < 0.05:
            result = cycle + rng.randint(3, 30)
            served = rng.randint(cycle, result - 1) + 0.25
            requests.append((served, "resume", len(requests), rng.randrange(keys), cycle, result))
            resume_free = result + 1

    live = set(posts)
    for served, kind, tag, key, start, result in sorted(requests):
        edge = start if kind == "probe" else served
        bound = sum(1 for post in posts if post.cycle < edge)
        events.append((start, kind, (tag, key, bound if kind == "probe" else 0)))
        found = next((post for post in posts[:bound] if post in live and post.matches(key)), None)
        if found is None:
            events.append((result, "result", (NO_MATCH, tag, no_match(bound))))
        else:
            events.append((result, "result", (MATCH, tag, found.handle)))
            live.remove(found)
    return sorted(events, key=lambda event: event[0])


@pytest.mark.parametrize("seed", range(40))
def test_serial_engine_traces_pass(seed):
    model = Model()
    for cycle, kind, values in serial_engine(seed):
        if kind == "post":
            model.post(cycle, values.seq, values.match, values.ignore, values.handle)
        elif kind == "probe":
            model.probe(cycle, *values)
        elif kind == "resume":
            model.resume(cycle, *values)
        else:
            model.result(cycle, *values)
    assert not model.pending()
