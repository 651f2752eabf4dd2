# a payload CRC failure whose NAK request meets the cycle the link layer chooses an ACK
TOP_MORE_TESTS += nak_ack_race
TEST_TARGETS += test-top-nak-ack-race-planted

.PHONY: test-top-nak-ack-race-planted

# a sweep whose COMMANDs all end before the ACK of the NOP comes due
test-top-nak-ack-race-planted: top-short-build
	$(call link_planted,nak_ack_race,plant_nak_early,nak_ack_race: no point at 100 ppm had its payload check fail in the cycle the ACK of the NOP was chosen)
