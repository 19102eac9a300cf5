# Framing and tag rule tests

from model.framing import Framing

FIRST = 0x2B
SECOND = 0x51
OTHER = 0x07


def run(headers, start=100, spacing=1792):
    """headers: format per superframe, or None for a missing or failing header."""
    framing = Framing()
    for n, value in enumerate(headers):
        word = start + n * spacing
        if value is None:
            for time in range(word, word + 65):
                framing.tick(time)
        else:
            framing.header_done(word + 40, True, value, word, 1)
            for time in range(word + 41, word + 65):
                framing.tick(time)
    return {(tag.start_word - start) // spacing: tag.format for tag in framing.tags}, framing


def test_commit_tags_the_kept_superframe():
    tags, framing = run([FIRST, FIRST])
    assert tags == {0: FIRST}
    assert framing.committed == FIRST


def test_format_change_tags_both_superframes_with_the_new_format():
    tags, _ = run([FIRST] * 4 + [SECOND] * 4)
    assert [tags[n] for n in range(7)] == [FIRST] * 4 + [SECOND] * 3


def test_lone_disagreeing_header_changes_nothing():
    tags, framing = run([FIRST, FIRST, FIRST, OTHER, FIRST, FIRST])
    assert [tags[n] for n in range(5)] == [FIRST] * 5
    assert framing.committed == FIRST


def test_lone_missing_header_changes_nothing():
    tags, framing = run([FIRST, FIRST, None, FIRST, FIRST])
    assert [tags[n] for n in range(4)] == [FIRST] * 4
    assert framing.held


def test_three_missing_headers_return_to_search():
    tags, framing = run([FIRST, FIRST, FIRST, None, None, None, SECOND, SECOND])
    assert [tags[n] for n in range(5)] == [FIRST] * 5
    assert 5 not in tags
    assert tags[6] == SECOND
    assert framing.committed == SECOND


def test_search_needs_two_equal_headers_one_superframe_apart():
    tags, framing = run([FIRST, OTHER, SECOND, SECOND])
    assert tags == {2: SECOND}
    assert framing.held


def test_header_off_the_expected_start_is_ignored_when_held():
    framing = Framing()
    framing.header_done(40, True, FIRST, 0, 0)
    framing.header_done(1832, True, FIRST, 1792, 0)
    framing.header_done(2000, True, SECOND, 1000, 0)
    assert framing.committed == FIRST
    assert [tag.start_word for tag in framing.tags] == [0]
