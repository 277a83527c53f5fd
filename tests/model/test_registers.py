"""Self-test of the model's register block, against the interface's rules."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fmbconv_model as model  # noqa: E402
import gen_cases  # noqa: E402
from fmbconv_model import (BUSY, CAPABILITY, CHANNELS, CONFIG_ERROR, CONTROL, DONE, HEIGHT,  # noqa: E402
                           IRQ_ENABLE, OUTPUT_STALLED, START, STATUS, WIDTH)


def configured(release, width=4):
    registers = model.Registers(release)
    for write in ((WIDTH, width), (HEIGHT, 2), (CHANNELS, 8 | 8 << 8 | 8 << 16)):
        registers.edge(write)
    return registers


def idle(registers, edges=1, **inputs):
    for _ in range(edges):
        registers.edge(**inputs)


@pytest.mark.parametrize("release, version", [("base", 1), ("1.1", 2)])
def test_capability(release, version):
    assert model.Registers(release).read(CAPABILITY) == 0x04 | 0x08 << 8 | version << 16
    assert model.Registers(release, columns=5).read(CAPABILITY) & 0xFF == 5


def test_unknown_release():
    with pytest.raises(ValueError):
        model.Registers("1.0")


@pytest.mark.parametrize("release", model.RELEASES)
def test_start_and_done(release):
    registers = configured(release)
    registers.edge((CONTROL, START | IRQ_ENABLE))
    assert registers.read(STATUS) == BUSY
    idle(registers, 5)
    assert not registers.irq_done
    registers.edge(layer_done=True)
    assert registers.read(STATUS) == DONE
    assert not registers.irq_done
    registers.edge()
    assert registers.irq_done
    registers.edge((STATUS, DONE))
    assert registers.read(STATUS) == 0
    assert registers.irq_done
    registers.edge()
    assert not registers.irq_done


@pytest.mark.parametrize("release, raised", [("base", False), ("1.1", True)])
def test_refused_start_with_interrupt(release, raised):
    registers = configured(release, width=0)
    registers.edge((CONTROL, START | IRQ_ENABLE))
    assert registers.read(STATUS) == CONFIG_ERROR
    assert not registers.irq_done
    registers.edge()
    assert registers.irq_done == raised
    idle(registers, 10)
    assert registers.irq_done == raised
    registers.edge((STATUS, CONFIG_ERROR))
    registers.edge()
    assert registers.read(STATUS) == 0
    assert not registers.irq_done


@pytest.mark.parametrize("release", model.RELEASES)
def test_refused_start_without_interrupt(release):
    registers = configured(release, width=129)
    registers.edge((CONTROL, START))
    idle(registers, 3)
    assert registers.read(STATUS) == CONFIG_ERROR
    assert not registers.irq_done

    # Enabling the interrupt later raises it on the error already set.
    registers.edge((CONTROL, IRQ_ENABLE))
    idle(registers, 2)
    assert registers.irq_done == (release == "1.1")


@pytest.mark.parametrize("release, stays", [("base", False), ("1.1", True)])
def test_done_cleared_with_error_set(release, stays):
    registers = configured(release, width=0)
    registers.edge((CONTROL, START | IRQ_ENABLE))
    registers.edge((WIDTH, 4))
    registers.edge((CONTROL, START | IRQ_ENABLE))
    assert registers.read(STATUS) == BUSY | CONFIG_ERROR
    registers.edge(layer_done=True)
    idle(registers, 2)
    assert registers.irq_done
    registers.edge((STATUS, DONE))
    idle(registers, 2)
    assert registers.read(STATUS) == CONFIG_ERROR
    assert registers.irq_done == stays
    registers.edge((STATUS, CONFIG_ERROR))
    idle(registers, 2)
    assert not registers.irq_done


def test_stall_sets_one_edge_later():
    registers = model.Registers("1.1")
    registers.edge(stall=True)
    assert registers.read(STATUS) == 0
    registers.edge()
    assert registers.read(STATUS) == OUTPUT_STALLED
    idle(registers, 4)
    assert registers.read(STATUS) == OUTPUT_STALLED
    registers.edge((STATUS, OUTPUT_STALLED))
    assert registers.read(STATUS) == 0


def test_base_has_no_stall_bit():
    registers = model.Registers("base")
    idle(registers, 4, stall=True)
    assert registers.read(STATUS) == 0
    registers.edge((STATUS, 0xFFFFFFFF))
    assert registers.read(STATUS) == 0


@pytest.mark.parametrize("clear_edge, stalled", [(0, True), (1, True), (2, False), (3, False)])
def test_stall_against_a_clear(clear_edge, stalled):
    # A single stall at edge 0 sets OUTPUT_STALLED at edge 1; a clear there or earlier loses.
    registers = model.Registers("1.1")
    registers.output_stalled = True
    for edge in range(5):
        registers.edge((STATUS, OUTPUT_STALLED) if edge == clear_edge else None, stall=edge == 0)
    assert (registers.read(STATUS) == OUTPUT_STALLED) == stalled


@pytest.mark.parametrize("release", model.RELEASES)
def test_start_clears_neither_error_nor_stall(release):
    registers = configured(release, width=0)
    registers.edge((CONTROL, START))
    idle(registers, 2, stall=True)
    registers.edge((CONTROL, START))
    stalled = OUTPUT_STALLED if release == "1.1" else 0
    assert registers.read(STATUS) == CONFIG_ERROR | stalled
    registers.edge((WIDTH, 4))
    registers.edge((CONTROL, START))
    assert registers.read(STATUS) == BUSY | CONFIG_ERROR | stalled


def test_only_the_written_bits_clear():
    registers = configured("1.1", width=0)
    registers.edge((CONTROL, START | IRQ_ENABLE))
    registers.edge(layer_done=True)
    idle(registers, 2, stall=True)
    idle(registers, 2)
    assert registers.read(STATUS) == DONE | CONFIG_ERROR | OUTPUT_STALLED
    for bit in (OUTPUT_STALLED, CONFIG_ERROR, DONE):
        before = registers.read(STATUS)
        registers.edge((STATUS, bit))
        assert registers.read(STATUS) == before & ~bit


@pytest.mark.parametrize("release", model.RELEASES)
def test_reset_clears_everything(release):
    registers = configured(release, width=0)
    registers.edge((CONTROL, START | IRQ_ENABLE))
    idle(registers, 3, stall=True)
    registers.reset()
    assert registers.read(STATUS) == 0
    assert registers.read(CONTROL) == 0
    assert not registers.irq_done


@pytest.mark.parametrize("offset, done_after, irq_stays", [(-2, True, False), (0, True, False),
                                                           (1, True, True), (2, False, False)])
def test_done_clear_table(offset, done_after, irq_stays):
    # The interface's table: the end of the layer wins over a clear at the edge at which DONE sets.
    registers = model.Registers("1.1")
    registers.busy = registers.done = registers.irq_enable = registers.irq_done = True
    dropped = False
    for edge in range(8):
        registers.edge((STATUS, DONE) if edge == 3 + offset else None, layer_done=edge == 4)
        dropped |= not registers.irq_done
    assert (registers.read(STATUS) == DONE) == done_after
    assert (not dropped) == irq_stays


@pytest.mark.parametrize("release", model.RELEASES)
def test_sweep_tables(release):
    stalled = OUTPUT_STALLED if release == "1.1" else 0
    for offset in gen_cases.STATUS_OFFSETS:
        fall, rise, status = model.held_beat_sweep(release, model.SWEEP_CLEAR, offset)
        if offset <= 0:
            assert (fall, rise, status) == (offset + 1, 2, DONE | stalled)
        elif offset == 1:
            assert (fall, rise, status) == (None, None, DONE)
        else:
            assert (fall, rise, status) == (offset + 1, None, 0)

        fall, rise, status = model.held_beat_sweep(release, model.SWEEP_START, offset)
        error = CONFIG_ERROR if offset >= 2 else 0
        assert (fall, rise, status) == (offset + 1, None, DONE | error | stalled)


def test_status_case_is_current(tmp_path):
    gen_cases.write_status(tmp_path)
    committed = Path(__file__).resolve().parents[1] / "cases" / "status" / "sweep.hex"
    assert (tmp_path / "status" / "sweep.hex").read_text() == committed.read_text()
