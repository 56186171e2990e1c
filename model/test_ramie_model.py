import sys
import os

sys.path.insert(0, os.path.dirname(__file__))

import ramie_model as m


def test_unfold_quadrants():
    word = (0x1234 << 16) | 0x7FFF
    assert m.unfold(word, 0x00000000) == (32767, 4660)
    assert m.unfold(word, 0x40000000) == (-4660, 32767)
    assert m.unfold(word, 0x80000000) == (-32767, -4660)
    assert m.unfold(word, 0xC0000000) == (4660, -32767)


def test_unfold_negation_wraps():
    word = (0x8000 << 16) | 0x8000
    assert m.unfold(word, 0x40000000) == (-32768, -32768)
    assert m.unfold(word, 0x80000000) == (-32768, -32768)


def test_table_index():
    assert m.table_index(0x3CDF5678) == 0x1E6
    assert m.table_index(0xFFFFFFFF) == 0x1FF
    assert m.table_index(0x001FFFFF) == 0


def test_coefficient_rounds_down():
    assert m.coefficient(16384, 32767, -1) == (16383, -1)
    assert m.coefficient(32767, -32768, 32767) == (-32767, 32766)
    assert m.coefficient(0, -32768, 12345) == (0, 0)


def test_product():
    assert m.product(100, -3, 16383, -1) == (1638297, -49249)


def test_scale_output():
    assert m.scale_output(1638297, 13) == 200
    assert m.scale_output(-49249, 13) == -6
    assert m.scale_output(-4096, 13) == 0
    assert m.scale_output(4096, 13) == 1
    assert m.scale_output(-4097, 13) == -1
    assert m.scale_output(67108864, 13) == 8191
    assert m.scale_output(-80000000, 13) == -8192
    assert m.scale_output(-8193, 0) == -8192
    assert m.scale_output(8191, 0) == 8191


def test_third():
    assert m.third_of(0x40000000) == 0x15558000
    assert m.third_of(0xC0000000) == 0xEAAA8000
    assert m.third_of(3) == 1
    assert m.third_of(0xFFFFFFFF) == 0xFFFFFFFF


def test_beat():
    assert m.beat_of(0x123456, 0x0100) == 0x123456
    assert m.beat_of(0xFFFFFF, 0xFFFF) == 0xFFFEFF00


def test_interpolate():
    assert m.interpolate(1000, 2000, 3000, 500, 1024, 4096) == 1625
    assert m.interpolate(10, 7, 10, 7, 1, 0) == 9
    assert m.interpolate(65535, 65535, 65535, 65535, 2047, 8191) == 65535


def test_rcs_bank_word():
    assert m.rcs_bank_word(5, 13, 6) == (1, 374)
    assert m.rcs_bank_word(7, 31, 7) == (3, 511)


def test_clean_sine_ends():
    assert m.clean_sine_word(0) == 0x00327FFF
    assert m.clean_sine_word(511) == 0x7FFF0032


def pass_registers():
    regs = m.Registers(2)
    regs.beat_slope = 0x0200
    for azimuth, elevation, value in ((3, 2, 1000), (4, 2, 2000), (3, 3, 3000), (4, 3, 500)):
        regs.rcs[256 * 2 + 32 * elevation + azimuth] = value
    regs.set_reflector(0, config=1 | (2 << 1), range=0x123456, range_step=0xFF00,
                       az=(3 << 11) | 1024, az_step=0x0800, el=(2 << 13) | 4096,
                       el_step=0xE000, doppler=0x01000000, gain=0x8000,
                       phase=0x80000000, phase_step=0x90000000)
    return regs


def test_pass_shadow_and_write_back():
    regs = pass_registers()
    shadow = regs.update_reflector(0)
    assert shadow.gain == 406
    assert shadow.tap == 36
    assert shadow.inc == 0x012468AC
    assert shadow.third == (0x012468AC * 21846) >> 16
    assert shadow.start == 0x80000000
    f = regs.fields[0]
    assert f[m.RANGE] == 0x123356
    assert f[m.AZ] == 0x2400
    assert f[m.EL] == 0x3000
    assert f[m.PHASE] == 0x10000000
    assert regs.map_error == 0 and regs.range_error == 0


def test_pass_range_wrap_mutes():
    regs = pass_registers()
    regs.set_reflector(0, range=0x000010, range_step=(-0x20) & 0xFFFF)
    shadow = regs.update_reflector(0)
    assert shadow.gain == 0
    assert regs.range_error == 1
    assert regs.fields[0][m.RANGE] == 0xFFFFF0
    assert regs.read(m.ADDR_REFLECTOR_FLAGS) == 0x10000


def test_pass_out_of_map_mutes():
    regs = pass_registers()
    regs.set_reflector(1, config=1, az=31 << 11, gain=0xFFFF)
    shadow = regs.update_reflector(1)
    assert shadow.gain == 0
    assert regs.map_error == 2


def test_swap_phase_carries_wait():
    regs = m.Registers(1)
    lanes = m.Lanes(regs)
    shadow = m.Shadow(tap=0, inc=0x40000000, third=0x15558000, gain=100, start=0x12345678)
    lanes.swap([shadow, m.Shadow(), m.Shadow()], 2)
    assert lanes.phase[0] == 0x3CDF5678


def test_one_sample():
    regs = m.Registers(1)
    regs.sine[0][0x1E6] = (0x1234 << 16) | 0x7FFF
    lanes = m.Lanes(regs)
    lanes.active[0] = m.Shadow(tap=0, inc=0x40000000, third=0, gain=16384, start=0)
    lanes.phase[0] = 0x3CDF5678
    out = lanes.step(lambda tap: (100, -3), True, 13)
    # cos 32767, sin 4660: c = (16383, 2330)
    # y_re = 100 * 16383 + 3 * 2330 = 1645290, y_im = 100 * 2330 - 3 * 16383 = 183851
    assert out == ("exact", (1645290 + 4096) >> 13, (183851 + 4096) >> 13)
    assert out[1:] == (201, 22)
    assert lanes.phase[0] == 0x7CDF5678


def test_lane_count_address_map():
    for lanes in (2, 3):
        regs = m.Registers(lanes)
        assert regs.read(m.ADDR_ID) == 0x52540100 + lanes
        last = 3 * lanes - 1
        regs.write(m.reflector_address(last, m.GAIN), 0x1234)
        assert regs.read(m.reflector_address(last, m.GAIN)) == 0x1234
        regs.write(m.reflector_address(last + 1, m.GAIN), 0x1234)
        assert regs.read(m.reflector_address(last + 1, m.GAIN)) == 0
        regs.write(m.sine_address(lanes - 1, 511), 0x89ABCDEF)
        assert regs.read(m.sine_address(lanes - 1, 511)) == 0x89ABCDEF
        regs.write(m.sine_address(lanes, 0), 0x89ABCDEF)
        assert regs.read(m.sine_address(lanes, 0)) == 0


def test_third_lane_pass_and_flags():
    regs = m.Registers(3)
    regs.set_reflector(6, range=0x000010, range_step=(-0x20) & 0xFFFF)
    regs.set_reflector(8, config=1, az=31 << 11, gain=0xFFFF)
    shadows = regs.update_pass()
    assert len(shadows) == 9
    assert all(shadow.gain == 0 for shadow in shadows)
    assert regs.read(m.ADDR_REFLECTOR_FLAGS) == (1 << 8) | (1 << (16 + 6))
    regs.write(m.ADDR_REFLECTOR_FLAGS, 1 << 8)
    assert regs.read(m.ADDR_REFLECTOR_FLAGS) == 1 << (16 + 6)


def test_third_lane_reads_its_own_table():
    regs = m.Registers(3)
    regs.sine[1][0] = 0
    regs.sine[2][0] = 0x7FFF
    lanes = m.Lanes(regs)
    lanes.active[7] = m.Shadow(tap=0, gain=32767)
    assert lanes.step(lambda tap: (256, 0), True, 13) == ("exact", 1024, 0)
    assert lanes.used_words == {(2, 0)}


def test_register_masks():
    regs = m.Registers(2)
    for address in (m.ADDR_ID, m.ADDR_CONTROL, m.ADDR_OUTPUT_SHIFT, m.ADDR_BEAT_SLOPE,
                    m.ADDR_OVERRUN_COUNT, m.ADDR_CHIRP_COUNT, m.ADDR_UPDATE_CYCLES):
        regs.write(address, 0xFFFFFFFF)
    assert regs.read(m.ADDR_ID) == 0x52540102
    assert regs.read(m.ADDR_CONTROL) == 0xF
    assert regs.read(m.ADDR_OUTPUT_SHIFT) == 0x1F
    assert regs.read(m.ADDR_BEAT_SLOPE) == 0xFFFF
    for offset, width in enumerate(m.FIELD_WIDTHS):
        regs.write(m.reflector_address(5, offset), 0xFFFFFFFF)
        assert regs.read(m.reflector_address(5, offset)) == (1 << width) - 1
    regs.write(m.reflector_address(5, 11), 0xFFFFFFFF)
    assert regs.read(m.reflector_address(5, 11)) == 0
    regs.write(m.reflector_address(6, 0), 0xFFFFFFFF)
    assert regs.read(m.reflector_address(6, 0)) == 0


def test_status_write_one_to_clear():
    regs = m.Registers(2)
    regs.sticky = 0x3F
    regs.overrun_count = 7
    regs.write(m.ADDR_STATUS, 0x05)
    assert regs.read(m.ADDR_STATUS) == 0x3A
    regs.write(m.ADDR_OVERRUN_COUNT, 0)
    assert regs.read(m.ADDR_OVERRUN_COUNT) == 0


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("model self-test passed")
