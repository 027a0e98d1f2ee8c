import os
import shutil
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fsi_model as fsi  # noqa: E402
import generate  # noqa: E402


def raises(error, action):
    try:
        action()
    except error:
        return True
    return False


# TABLES

def test_sine_table():
    assert len(fsi.SINE) == 4096
    assert fsi.SINE[0] == 0
    assert fsi.SINE[512] == 1447                      # 2047 * 0.70711 = 1447.45
    assert fsi.SINE[1024] == 2047
    assert fsi.SINE[2048] == 0
    assert fsi.SINE[3072] == -2047


def test_lane_sine():
    assert fsi.QUARTER[0] == 6                        # 2047 * sin(pi / 1024) = 6.28
    assert fsi.QUARTER[255] == 2047
    assert [fsi.lane_sine(k, fsi.QUARTER) for k in (0, 255, 256, 511, 512, 767, 768, 1023)] == \
        [6, 2047, 2047, 6, -6, -2047, -2047, -6]
    assert fsi.LANE_COSINE[0] == 2047 and fsi.LANE_COSINE[512] == -2047


# STIMULUS

def flat_segment(n_total=64, n_active=64):
    lasers = [fsi.Laser(2**32 // 100, 0, 6000, 40, 100, -100), fsi.Laser(2**32 // 150, 1000, 14000, 0, 0, 0)]
    amp = [0] * fsi.TARGETS
    amp[0] = 2048
    amp[16] = 1000
    ratio = [[0] * fsi.TARGETS, [0] * fsi.TARGETS]
    ratio[0][0] = 4096
    phase = [[0] * fsi.TARGETS, [0] * fsi.TARGETS]
    phase[0][0] = 10
    return fsi.Segment(True, 0, n_total, n_active, lasers, amp, ratio, phase)


def test_first_sample():
    channels = [c.tolist() for c in fsi.segment_samples(flat_segment())]

    # reference at a quarter turn: 40 + (6000 * 2047) >>> 11
    assert channels[0][0] == 40 + 5997

    # fiber 1 of laser A: 2^30 * 4096 >> 36 = 64, plus PHASE 10
    assert channels[1][0] == 100 + ((2048 * fsi.SINE[74]) >> 11)

    # fiber 2 of laser A: RATIO 0 keeps the target at index 0
    assert channels[2][0] == -100

    # laser B reference is clipped to 14 bits
    assert channels[3][0] == 8191


def test_phase_step_and_hold():
    segment = flat_segment(n_total=40, n_active=10)
    reference = fsi.segment_samples(segment)[3].tolist()
    w0 = 2**32 // 150
    phi = 2**30
    for s in range(40):
        expected = min(8191, (14000 * fsi.SINE[(phi >> 20) % 4096]) >> 11)
        assert reference[s] == max(-8192, expected), s
        if s < 9:
            phi += w0 + 1000 * s


# DC REMOVAL

def test_dc_remove():
    out, acc = fsi.dc_remove([1000, 1000, 1000], 0)
    assert out == [1000, 1000, 999] and acc == 2999

    # mean of -1 >>> 10 is -1, not 0
    out, acc = fsi.dc_remove([0], -1)
    assert out == [1] and acc == 0


# RESAMPLER

def test_crossing_point():
    assert fsi.crossing_point(100, -300, 1000, 2000) == (64, 1250)

    # product shifted with floor
    assert fsi.crossing_point(100, -300, 0, -3) == (64, -1)

    # -1 to 0 is a crossing with a fraction of 256, held at 255
    assert fsi.crossing_point(-1, 0, 0, 256) == (255, 255)


def test_find_crossings():
    found, last = fsi.find_crossings([5, 5, -5, -5, 0], [0, 10, 20, 30, 40], [0, 0, 0, 0, 0], (-3, 7, 8))
    assert [(s, frac) for s, frac, _, _ in found] == [(0, 96), (2, 128), (4, 255)]
    assert found[0][2] == 7 + ((-7 * 96) >> 8)
    assert last == (0, 40, 0)


# ZOOM LANES

def test_zoom_bins():
    # constant input at F = 0: 1000 * 2047 * 1024 >>> 14 and 1000 * 6 * 1024 >>> 14
    assert fsi.zoom_bins([1000] * fsi.POINTS, [0]) == [(127937, 375)]

    # a lane tone at bin 5 against the bins around it
    tone = [int(fsi.LANE_COSINE[(n * 320 % 65536) >> 6]) for n in range(fsi.POINTS)]
    bins = fsi.zoom_bins(tone, [256, 320, 384])
    assert abs(bins[1][0]) > 100 * abs(bins[0][0]) and abs(bins[1][0]) > 100 * abs(bins[2][0])


def test_bin_words():
    assert [fsi.bin_word(6400, i) for i in range(4)] == [6304, 6368, 6432, 6496]
    assert fsi.bin_word(32, 0) == 65472


# CORDIC

def test_cordic_small():
    # -1 >>> i stays -1, so y is stuck at -1 and x grows by one a step
    assert fsi.cordic(1, 0) == (15, 65536 - 1798)


def test_cordic_quadrants():
    for (i, q), angle in (((10000, 0), 0), ((0, 10000), 16384), ((-10000, 0), 32768), ((0, -10000), 49152),
                          ((7071, 7071), 8192)):
        m, phi = fsi.cordic(i, q)
        assert abs(fsi.wrap16(phi - angle)) <= 4, (i, q, phi)
        assert abs(m - 16468) <= 4, (i, q, m)


# TRACKER

def test_peak():
    assert fsi.peak([10, 100, 50, 0], [1, 2, 3, 4], 1000) == (984, 8194, -16)
    assert fsi.peak([5, 9, 9, 5], [1, 2, 3, 4], 1000) == (1000, 16386, 0)
    assert fsi.peak([0, 0, 0, 0], [1, 2, 3, 4], 7) == (7, 49153, 0)
    assert fsi.peak([100, 0, 0, 0], [1, 2, 3, 4], 10)[0] == 65536 - 86
    assert fsi.peak([0, 0, 0, 100], [1, 2, 3, 4], 65500) == ((65500 + 96) % 65536, 4, 96)


def test_seeding_across_half_turn():
    # laser A at 182 degrees, laser B at 176 degrees
    ext_a, ext_b, phase = fsi.unwrap(False, 33132, 32040, None, None)
    assert (ext_a, ext_b) == (-32404, -33496)
    assert phase == -32950                            # 179.0 degrees


def test_unwrap():
    ext_a, ext_b, phase = fsi.unwrap(True, 33232, 100, -32404, 65636)
    assert ext_a == -32304
    assert ext_b == 65636

    # only the low 16 bits of the history word count
    assert fsi.unwrap(True, 5, 5, 3 * 65536 + 65530, 0)[0] == 3 * 65536 + 65541

    # averaging floors
    assert fsi.unwrap(True, 1, 2, 0, 0)[2] == 1
    assert fsi.unwrap(True, 65535, 65534, 0, 0)[2] == -2


def test_result_word():
    assert fsi.result_word(31, True, 0x1A5, 0xBEEF, -2) == 0xFCA5BEEFFFFFFFFE
    assert fsi.result_word(0, False, 0, 0, 0x7FFFFFFF) == 0x7FFFFFFF


# SCENES

def test_scene_round_trip():
    scene = fsi.Scene([((1 << 31) | 64 * t, 64 * t + 3) for t in range(fsi.TARGETS)],
                      [flat_segment(), flat_segment(100, 50)])
    scene.segments[1].lasers[0].d = -5
    scene.segments[1].lasers[0].dc_ref = -300
    words = fsi.scene_words(scene)
    assert len(words) == 1 + 64 + 2 * 111
    assert words[1 + 64 + 111 + 4] == 2**64 - 5
    assert fsi.scene_from_words(words) == scene


def test_sweep_control():
    def short(trigger=True, run_after=0):
        segment = flat_segment(400, 300)
        segment.trigger = trigger
        segment.run_after = run_after
        return segment

    # four short sweeps, one of them while RUN is clear
    table = [(1 << 31, 0)] * fsi.TARGETS
    outcome = fsi.run_scene(fsi.Scene(table, [short(), short(run_after=1), short(run_after=2), short()]))
    assert (outcome.drop_short, outcome.drop_busy, outcome.drop_stop, outcome.sweep_seq) == (1, 0, 1, 0)
    assert outcome.results == []
    assert outcome.expect_words() == [0, 1, 0, 1, 0]

    assert raises(fsi.SceneError, lambda: fsi.run_scene(fsi.Scene(table, [short(run_after=2)])))


def test_crossing_near_trigger():
    segment = flat_segment(400, 300)
    segment.lasers[0].w0 = 2**32 // 8
    assert raises(fsi.SceneError, lambda: fsi.run_scene(fsi.Scene([(0, 0)] * fsi.TARGETS, [segment])))


# CASE FILES

def test_hex_round_trip():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "words.hex")
        fsi.write_hex(path, [0, 2**64 - 1, 0x123], 16, "words")
        assert open(path).readline() == "// words\n"
        assert fsi.read_hex(path) == [0, 2**64 - 1, 0x123]


def test_expect_mismatch_is_caught():
    name = "run_toggle"
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "cases")
        shutil.copytree(generate.CASE_DIR, copy)
        scene = os.path.join(copy, f"{name}.scene.hex")
        expect = os.path.join(copy, f"{name}.expect.hex")
        assert fsi.main([scene, "--expect", expect]) == 0
        assert generate.differences(generate.CASE_DIR, copy) == []

        # one bit of one result
        lines = open(expect).readlines()
        lines[5] = f"{int(lines[5], 16) ^ 1:016X}\n"
        open(expect, "w").writelines(lines)
        assert fsi.main([scene, "--expect", expect]) == 1
        assert generate.differences(generate.CASE_DIR, copy) == [f"{name}.expect.hex: differs"]


if __name__ == "__main__":
    failed = 0
    tests = [(name, test) for name, test in list(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    sys.exit(1 if failed else 0)
