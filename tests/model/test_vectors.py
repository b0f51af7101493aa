# Vector file checks

import pathlib
import shutil

import pytest

from fdr_model import loops, scheduler, vectors

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"


@pytest.fixture(scope="module")
def results():
    return {name: vectors.run_case(case) for name, case in vectors.cases().items()}


def test_committed_cases_match_the_generator(results):
    for name, result in results.items():
        problems = vectors.check_case(result, CASES)
        print(f"{name}: {len(problems)} differences")
        assert not problems, "\n".join(problems[:5])


def test_check_fails_on_a_changed_line(results, tmp_path):
    result = results["wide_workload"]
    shutil.copytree(CASES / "wide_workload", tmp_path / "wide_workload")
    path = tmp_path / "wide_workload" / "band3_out.hex"
    lines = path.read_text().splitlines()
    lines[300] = f"{int(lines[300], 16) ^ 1:08x}"
    path.write_text("\n".join(lines) + "\n")
    problems = vectors.check_case(result, tmp_path)
    assert problems == [f"{path}:301: {lines[300]!r}, generator gives {f'{int(lines[300], 16) ^ 1:08x}'!r}"]


def test_reader_rejects_a_short_line(tmp_path):
    path = tmp_path / "bad.hex"
    path.write_text(vectors.HEADER + "\n0abc\n")
    with pytest.raises(ValueError, match="expected 6 hex digits"):
        vectors.read_hex(path, 6)


def test_params_and_files_agree():
    total = 0
    for folder in (CASES / name for name in vectors.cases()):
        params = vectors.read_hex(folder / "params.hex", 16)
        assert len(params) == vectors.PARAM_WORDS and params[0] == vectors.FORMAT_VERSION
        setup = vectors.read_hex(folder / "setup.hex", 18)
        assert len(setup) == params[4] and setup[-1] >> 64 == vectors.REG_CONTROL
        mask, parked = params[1], params[14]
        for b in range(8):
            if not mask >> b & 1:
                assert not (folder / f"band{b}_in.hex").exists()
                continue
            assert len(vectors.read_hex(folder / f"band{b}_in.hex", 6)) == params[2]
            if parked >> b & 1:
                assert not (folder / f"band{b}_out.hex").exists()
                continue
            lines = vectors.read_hex(folder / f"band{b}_out.hex", 8)
            assert len(lines) == params[3]
            assert all(line >> 31 == 0 for line in lines)
            if params[5]:
                assert len(vectors.read_hex(folder / f"band{b}_loop.hex", 32)) == params[5]
            if params[15]:
                assert len(vectors.read_hex(folder / f"band{b}_late.hex", 8)) == params[3]
            else:
                assert not (folder / f"band{b}_late.hex").exists()
        size = sum(f.stat().st_size for f in folder.iterdir())
        print(f"{folder.name}: {size // 1024} KiB")
        total += size
    assert total < 2 * 1024 * 1024


def test_output_fields_unpack_to_the_model(results):
    result = results["parked_bands"]
    lines = vectors.output_lines(result, 6)
    for o in result.outputs[6]:
        line = int(lines[o.tick])
        i = line & 0x3FFF
        q = line >> 14 & 0x3FFF
        assert i - (i >> 13 << 14) == o.i and q - (q >> 13 << 14) == o.q
        assert line >> 28 & 1 == o.warmup and line >> 29 & 1 == o.corrected and line >> 30 & 1 == 0
    assert sum(int(v) >> 30 & 1 for v in lines) == result.parked[6].sum()


def test_gain_cases_tell_a_split_dump_from_both_outcomes(results, monkeypatch):
    """A dump with the LMS gains of one CONTROL value and the averager gain of the other matches neither file."""
    for name in ("gains_faster", "gains_slower"):
        case = vectors.cases()[name]
        result = results[name]
        update = loops.BandLoop.update

        def split(self, dump):
            if dump.index != case.change_dump:
                return update(self, dump)
            self.avg_shift = case.gain_change[2]
            outcome = update(self, dump)
            self.gd_shift, self.ph_shift, self.avg_shift = case.gain_change
            return outcome

        with monkeypatch.context() as patch:
            patch.setattr(loops.BandLoop, "update", split)
            mixed = vectors.run_case(case, late=True)

        # the bench compares 16 ticks past the dump's last one
        first = (case.change_dump + 1) * case.dump_length - 1 + scheduler.CORRECTION_LAG[scheduler.WIDE]
        last = first + 12
        for b in case.bands:
            early = vectors.output_lines(result, b)
            late = vectors.output_lines(result, b, result.late_outputs)
            split_lines = vectors.output_lines(mixed, b)
            assert (early[:first] == late[:first]).all()
            assert (split_lines[first:last] != early[first:last]).any(), f"{name} band {b}"
            assert (split_lines[first:last] != late[first:last]).any(), f"{name} band {b}"
