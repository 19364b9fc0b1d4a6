# Modbury-SST transaction model tests

import pytest

from modbury_model import (ID_VALUE, REG_BETA, REG_BIST, REG_BLOCKS, REG_CONTROL,
                           REG_DROPS, REG_FLOOR, REG_ID, REG_LOCK_OFF, REG_LOCK_ON,
                           REG_SMOOTH, REG_STATUS, ModelError, Modbury, decode_report,
                           split)
from scenarios import (Scenario, bist_start, config_beat, feed, register_read,
                       register_write, snapshot_beats, snapshots, steering_beats,
                       steering_table, stream)

RESET_VALUES = {
    REG_ID: ID_VALUE, REG_CONTROL: 0, REG_STATUS: 0, REG_BIST: 0, REG_BETA: 0xE000,
    REG_FLOOR: 16, REG_SMOOTH: 0x401, REG_LOCK_ON: 0x0308000000,
    REG_LOCK_OFF: 0x0304000000, REG_DROPS: 0, REG_BLOCKS: 0,
}


def read(model, address):
    before = len(model.out)
    model.beat(*register_read(address))
    answers = model.out[before:]
    assert len(answers) == 1 and answers[0][:2] == (1, 1)
    return answers[0][2]


def drops(model):
    value = read(model, REG_DROPS)
    return {"steering_refused": value & 0xFFFF, "report_dropped": (value >> 16) & 0xFFFF,
            "bad_packet": (value >> 32) & 0xFFFF, "misaligned": value >> 48}


def loaded_model():
    model = Modbury()
    for beat in steering_beats(steering_table()):
        model.beat(*beat)
    return model


def reports_of(out):
    reports, current = [], []
    for tuser, tlast, data in out:
        if tuser:
            continue
        current.append((tlast, data))
        if tlast:
            reports.append(current)
            current = []
    assert current == [], "report without its last beat"
    return reports


def layout_errors(report):
    errors = []
    if len(report) != 11:
        errors.append(f"{len(report)} beats")
    if [tlast for tlast, _ in report] != [0] * 10 + [1]:
        errors.append("tlast not on beat 10 alone")
    fields = decode_report([data for _, data in report]) if len(report) == 11 else None
    if fields:
        if fields["marker"] != 0xA5:
            errors.append("marker")
        if fields["flags"] >> 5 or fields["spare"]:
            errors.append("reserved bits set")
        if not (fields["peak_d"] < 128 <= fields["peak_m"]):
            errors.append("peak bins")
        if fields["split"] != split(fields["Sd"], fields["Sm"]):
            errors.append("split")
    return errors


def test_register_reset_values_and_access():
    print("checking reset values of every register")
    model = Modbury()
    for address, value in RESET_VALUES.items():
        assert read(model, address) == value, hex(address)

    print("checking write masks and read-back")
    writes = {REG_BETA: (0x1234F000, 0xF000), REG_FLOOR: (0xFF, 0x1F), REG_SMOOTH: (0xFFFF, 0xF0F),
              REG_LOCK_ON: (-1, (1 << 40) - 1), REG_LOCK_OFF: (0x123456789A, 0x123456789A)}
    for address, (value, expected) in writes.items():
        model.beat(*register_write(address, value))
        assert read(model, address) == expected, hex(address)
    assert drops(model)["bad_packet"] == 0

    print("checking bad packets: read-only writes, unlisted addresses, bad opcodes")
    for address in (REG_ID, REG_STATUS, REG_BIST, REG_BLOCKS, 0x00B, 0x100):
        model.beat(*register_write(address, 5))
    assert read(model, 0x00B) == 0
    model.beat(*config_beat(0x00, 0, 0))
    model.beat(*config_beat(0x7F, 0, 0))
    model.beat(*config_beat(0x03, 1 << 10, 0))
    assert drops(model)["bad_packet"] == 10
    assert read(model, REG_ID) == ID_VALUE

    print("checking that a DROPS write clears every counter and is not counted")
    model.beat(*register_write(REG_DROPS, 0))
    assert read(model, REG_DROPS) == 0

    print("checking the bad packet counter saturates at 16 bits")
    model.bad_packet = 0xFFFE
    model.beat(*config_beat(0x55, 0, 0))
    model.beat(*config_beat(0x55, 0, 0))
    assert drops(model)["bad_packet"] == 0xFFFF


def test_run_bist_and_steering_rules():
    print("checking that run without a steering table is refused by the model")
    model = Modbury()
    with pytest.raises(ModelError):
        model.beat(*register_write(REG_CONTROL, 1))

    print("checking run, stop and refusals while running")
    model = loaded_model()
    model.beat(*register_write(REG_CONTROL, 1))
    assert read(model, REG_CONTROL) == 1 and read(model, REG_STATUS) & 1
    model.beat(*steering_beats(steering_table())[0])
    model.beat(*bist_start())
    counters = drops(model)
    assert counters["steering_refused"] == 1 and counters["bad_packet"] == 1
    assert read(model, REG_BIST) == 0
    model.beat(*register_write(REG_CONTROL, 0))
    assert read(model, REG_CONTROL) == 0 and read(model, REG_STATUS) & 1 == 0

    print("checking BIST while stopped and the reload it requires")
    model.beat(*bist_start())
    assert read(model, REG_BIST) == (1 << 16) | (1 << 17)
    with pytest.raises(ModelError):
        model.beat(*register_write(REG_CONTROL, 1))
    for beat in steering_beats(steering_table()):
        model.beat(*beat)
    model.beat(*register_write(REG_CONTROL, 1))
    assert read(model, REG_CONTROL) == 1


def test_snapshots_while_stopped_are_discarded():
    print("checking that snapshots before run are dropped without counting")
    model = loaded_model()
    samples = snapshots(Scenario(count=64 * 3))
    for snapshot in samples[:64]:
        for beat in snapshot_beats(snapshot):
            model.beat(*beat)
    assert read(model, REG_BLOCKS) == 0
    model.beat(*register_write(REG_CONTROL, 1))
    for snapshot in samples[64:]:
        for beat in snapshot_beats(snapshot):
            model.beat(*beat)
    assert read(model, REG_BLOCKS) == 2
    assert drops(model)["misaligned"] == 0
    assert read(model, REG_STATUS) == 0b11000001


@pytest.fixture(scope="module")
def default_run():
    scenario = Scenario(count=64 * 24)
    model = feed(Modbury(), stream(scenario))
    return scenario, model


def test_report_timeline_and_layout(default_run):
    scenario, _ = default_run
    print("checking that the first report follows the end of block 1")
    model = Modbury()
    items = stream(scenario)
    beats = [item[1:] for item in items if item[0] == "beat"]
    first = len(beats) - scenario.count * 4
    feed(model, [("beat",) + beat for beat in beats[:first + 4 * 127]])
    assert model.out == []
    feed(model, [("beat",) + beat for beat in beats[first + 4 * 127:first + 4 * 128]])
    assert len(model.out) == 11
    assert read(model, REG_STATUS) & 0xC0 == 0xC0

    print("checking the layout of every report")
    _, model = default_run
    reports = reports_of(model.out)
    assert len(reports) == 24 - 1
    for number, report in enumerate(reports):
        assert layout_errors(report) == [], number
        fields = decode_report([data for _, data in report])
        record = model.reports[number]
        assert fields["number"] == number
        assert (fields["peak_d"], fields["peak_m"]) == (record["peak_d"], record["peak_m"])
        assert (fields["Sd"], fields["Sm"], fields["psd"]) == (record["Sd"], record["Sm"], record["psd"])
        assert fields["Eg"] == record["Eg"] and fields["weights"] == record["weights"]
    last = decode_report([data for _, data in reports[-1]])
    assert (last["peak_d"], last["peak_m"]) == (scenario.direct_bin, scenario.mirror_bin)

    print("checking that a misplaced tlast is caught by the layout check")
    broken = [(int(k == 9), data) for k, (_, data) in enumerate(reports[0])]
    assert layout_errors(broken) != []


def lock_replay(fields, on, off):
    locked, count, errors = False, 0, []
    for report in fields:
        if report["tracking"] != locked:
            errors.append((report["number"], "tracking flag"))
        threshold, needed = off if locked else on
        hit = report["psd"] < threshold if locked else report["psd"] >= threshold
        count = count + 1 if hit else 0
        if count >= max(1 if locked else 2, needed):
            locked, count = not locked, 0
        if report["locked"] != locked:
            errors.append((report["number"], "locked flag"))
    return errors


def test_lock_detector(default_run):
    print("checking lock transitions against a replay of the detector")
    _, model = default_run
    fields = [decode_report(r["beats"]) for r in model.reports]
    on, off = (0x08000000, 3), (0x04000000, 3)
    assert lock_replay(fields, on, off) == []
    assert any(f["locked"] for f in fields) and not fields[0]["locked"]

    print("checking the acquisition halves and tracking windows")
    acquisition = [r for r in model.reports if not r["tracking"]]
    for k, record in enumerate(acquisition):
        expected = range(128, 256) if k % 2 else range(0, 128)
        assert (record["direct"] + record["mirrored"]) == list(expected)
    for record in model.reports:
        if record["tracking"]:
            assert len(record["direct"]) == 16 and len(record["mirrored"]) == 16

    print("checking that a replay with other thresholds disagrees")
    assert lock_replay(fields, (0x7FFFFFFF, 3), off) != []

    print("checking unlock after LOCK_OFF is raised while running")
    scenario = Scenario(count=64 * 20)
    model = feed(Modbury(), stream(scenario))
    assert model.locked
    model.beat(*register_write(REG_LOCK_OFF, 0x03FFFFFFFF))
    more = snapshots(scenario, start=scenario.count, count=64 * 4)
    for snapshot in more:
        for beat in snapshot_beats(snapshot):
            model.beat(*beat)
    tail = model.reports[-4:]
    assert [r["locked"] for r in tail] == [True, True, False, False]
    assert tail[3]["direct"] == list(range(128)) and not tail[3]["tracking"]


def test_tlast_realignment():
    print("checking that broken groups are dropped and counted while good snapshots survive")
    scenario = Scenario(count=64 * 3)
    samples = snapshots(scenario)
    clean = loaded_model()
    rough = loaded_model()
    for model in (clean, rough):
        model.beat(*register_write(REG_CONTROL, 1))
    junk = snapshot_beats(samples[5])
    for t, snapshot in enumerate(samples):
        beats = snapshot_beats(snapshot)
        for beat in beats:
            clean.beat(*beat)
        if t == 10:
            rough.beat(*junk[0])
            rough.beat(*junk[1])
            rough.beat(0, 1, junk[2][2])
        if t == 20:
            for beat in junk + junk[:2]:
                rough.beat(0, 0, beat[2])
            rough.beat(0, 1, junk[3][2])
        if t == 30:
            rough.beat(0, 1, junk[0][2])
        for k, beat in enumerate(beats):
            rough.beat(*beat)
            if t == 40 and k == 1:
                rough.beat(*register_write(REG_BETA, 0xE000))
    assert drops(rough)["misaligned"] == 3
    assert drops(clean)["misaligned"] == 0
    clean_reports = [beat for beat in clean.out if beat[0] == 0]
    rough_reports = [beat for beat in rough.out if beat[0] == 0]
    assert clean_reports and clean_reports == rough_reports

    print("checking that a lost tlast costs both snapshots")
    lossy = loaded_model()
    lossy.beat(*register_write(REG_CONTROL, 1))
    for t, snapshot in enumerate(samples[:65]):
        for k, beat in enumerate(snapshot_beats(snapshot)):
            lossy.beat(0, 0 if (t == 3 and k == 3) else beat[1], beat[2])
    assert drops(lossy)["misaligned"] == 1
    assert read(lossy, REG_BLOCKS) == 0


def test_path_powers_ratio_and_scale():
    print("checking the reported powers of two orthogonal rays, 10:1 in power")
    table = steering_table()
    direct, mirror = table[25], table[153]
    overlap = abs(sum(complex(*direct[i]).conjugate() * complex(*mirror[i]) for i in range(16)))
    assert overlap < 0.01 * sum(re * re + im * im for re, im in direct)
    results = {}
    for gain in (1, 2):
        scenario = Scenario(direct_amplitude=720, mirror_amplitude=227.7, count=64 * 60,
                            gain=gain, registers=[(REG_SMOOTH, 0x101)])
        model = feed(Modbury(), stream(scenario))
        results[gain] = decode_report(model.reports[-1]["beats"])
        last = results[gain]
        print(f"  gain {gain}: Sd {last['Sd']} Sm {last['Sm']} ratio {last['Sd'] / last['Sm']:.2f}"
              f" split {last['split']}")
        assert (last["peak_d"], last["peak_m"]) == (25, 153)
        assert 8 < last["Sd"] / last["Sm"] < 12
        assert abs(last["split"] - 65536 * 10 / 11) < 0.02 * 65536
        if gain == 1:
            # 64 snapshots, the sum gain 1 / (1 - beta) = 8, the 2^12 scale and |a| = 120
            expected = 720 ** 2 * 64 * 8 * 2 ** 12 / 120 ** 2
            assert abs(last["Sd"] / expected - 1) < 0.05
            projections = model.fast[25], model.fast[153]
            print(f"  projected powers at the peaks {projections[0]} {projections[1]}")
            assert not 8 < projections[0] / projections[1] < 12

    print("checking that doubling every sample multiplies both powers by 4")
    for key in ("Sd", "Sm"):
        ratio = results[2][key] / results[1][key]
        print(f"  {key} ratio {ratio:.3f}")
        assert 3.8 < ratio < 4.2


def test_stop_and_restart():
    print("checking that stop abandons the block and run starts over")
    scenario = Scenario(count=64 * 5 + 10)
    model = feed(Modbury(), stream(scenario))
    assert [r["number"] for r in model.reports] == [0, 1, 2, 3]
    model.beat(*register_write(REG_CONTROL, 0))
    assert read(model, REG_BLOCKS) == 5
    assert read(model, REG_STATUS) == 0b11000000 | (int(model.locked) << 3)
    model.beat(*register_write(REG_CONTROL, 1))
    assert read(model, REG_BLOCKS) == 0 and read(model, REG_STATUS) == 1
    before = len(model.reports)
    for snapshot in snapshots(scenario, count=64 * 2):
        for beat in snapshot_beats(snapshot):
            model.beat(*beat)
    assert [r["number"] for r in model.reports[before:]] == [0]
    assert model.reports[before]["beats"] == model.reports[0]["beats"]
