#include "bench.h"

using namespace refmodel_tests;

// Queue 1 holds one consumed and one unconsumed entry. Queue 4 holds a tag
// in every stage at link_down: 80 posted and received, 81 decided but its
// RESPONSE lost, 82 a started program, 83 waiting behind it, 84 a read whose
// DATA IN is lost, 85 a program whose READY TO TRANSFER is lost, 86 in the SQ
// under the tail and 87 written above the tail.
TEST(link_down_purge_then_queue_state_and_resend_in_ring_order) {
    Bench bench;
    bench.host(command(1, 71, 0x00, target(0, 0), 0));
    bench.host(command(1, 70, opcode::erase, target(0, 1), 0xD00));
    bench.host(doorbell(1, 2, -1));
    bench.grant(1, 0, 71);
    EXPECT(bench, response(1, 71, status::invalid_command, 0, 0, 1, 0x00, 0));
    bench.grant(1, 1, 70);
    bench.die_command(0, 1, 70, die_op::erase, 0xD00, 0);
    bench.die_done(70, DieStatus::Ok, 0);
    EXPECT(bench, response(1, 70, status::success, 1, 1, 2, opcode::erase, 0));
    bench.host(doorbell(1, -1, 1));

    Page program_page = random_page(82);
    Page read_page = random_page(84);
    bench.model.set_page(3, 1, 0xE00, read_page);
    bench.host(command(4, 80, 0x00, target(0, 0), 0));
    bench.host(command(4, 81, opcode::erase, target(1, 1), 0xD80));
    bench.host(command(4, 82, opcode::program, target(2, 1), 0xE80));
    bench.host(command(4, 83, opcode::read, target(2, 1), 0xF00));
    bench.host(command(4, 84, opcode::read, target(3, 1), 0xE00));
    bench.host(command(4, 85, opcode::program, target(4, 1), 0xF80));
    bench.host(command(4, 86, opcode::read, target(5, 1), 0x1000));
    bench.host(doorbell(4, 7, -1));
    bench.host(command(4, 87, opcode::read, target(6, 1), 0x1080));

    bench.grant(4, 0, 80);
    EXPECT(bench, response(4, 80, status::invalid_command, 0, 0, 1, 0x00, 0));
    bench.grant(4, 1, 81);
    bench.die_command(1, 1, 81, die_op::erase, 0xD80, 0);
    bench.die_done(81, DieStatus::Ok, 0);
    bench.grant(4, 2, 82);
    EXPECT(bench, ready_to_transfer(4, 82));
    bench.host(data_out(4, 82, program_page));
    bench.die_command(2, 1, 82, die_op::program, 0xE80, page_crc(program_page));
    bench.grant(4, 3, 83);
    bench.grant(4, 4, 84);
    bench.die_command(3, 1, 84, die_op::read, 0xE00, 0);
    bench.die_done(84, DieStatus::Ok, page_crc(read_page));
    bench.grant(4, 5, 85);

    bench.link_down();
    bench.egress(84, true);
    bench.die_done(82, DieStatus::Ok, page_crc(program_page));
    // the arbiter still fetches while the link is down, and the grant is dropped
    bench.grant(4, 6, 86);

    bench.link_up();
    EXPECT(bench, queue_state({{1, {2, 2, 2, 2, 1, 0}}, {4, {8, 7, 7, 8, 0, 0}}}));
    EXPECT(bench, response(1, 70, status::success, 1, 1, 2, opcode::erase, 0));
    EXPECT(bench, response(4, 80, status::invalid_command, 0, 0, 1, 0x00, 0));
    EXPECT(bench, response(4, 81, status::success, 1, 1, 2, opcode::erase, 0));
    EXPECT(bench, response(4, 83, status::aborted, 3, 2, 6, opcode::read, 0));
    EXPECT(bench, response(4, 85, status::aborted, 5, 3, 6, opcode::program, 0));
    EXPECT(bench, response(4, 86, status::aborted, 6, 4, 6, opcode::read, 0));
    EXPECT(bench, response(4, 87, status::aborted, 7, 5, 6, opcode::read, 0));
    EXPECT(bench, response(4, 84, status::aborted, 4, 6, 6, opcode::read, 0));
    EXPECT(bench, response(4, 82, status::aborted, 2, 7, 6, opcode::program, 0));

    // sequence numbers restart with the link
    uint16_t seq = bench.host(doorbell(4, -1, 9));
    CHECK_EQ(seq, 0, "first host SEQ after link_up");
    EXPECT(bench, reject(4, 0, frame_type::doorbell, reason::bad_pointer, seq, 0));

    // the stale entry of 87 is fetched and dropped, and reused tags work
    bench.host(doorbell(4, 8, 8));
    bench.grant(4, 7, 87);
    bench.host(command(4, 84, opcode::read, target(3, 1), 0xE00));
    bench.host(doorbell(4, 9, -1));
    bench.grant(4, 8, 84);
    bench.die_command(3, 1, 84, die_op::read, 0xE00, 0);
    bench.die_done(84, DieStatus::Ok, page_crc(read_page));
    EXPECT(bench, data_in(4, 84, read_page));
    bench.egress(84, true);
    EXPECT(bench, response(4, 84, status::success, 8, 8, 9, opcode::read, page_crc(read_page)));
    bench.host(doorbell(1, -1, 2));
    CLEAN(bench);
}

TEST(link_down_program_finishing_after_relink_ends_aborted) {
    Bench bench;
    Page page = random_page(90);
    bench.host(command(0, 90, opcode::program, target(7, 3), 0x1100));
    bench.host(doorbell(0, 1, -1));
    bench.grant(0, 0, 90);
    EXPECT(bench, ready_to_transfer(0, 90));
    bench.host(data_out(0, 90, page));
    bench.die_command(7, 3, 90, die_op::program, 0x1100, page_crc(page));

    bench.link_down();
    bench.link_up();
    EXPECT(bench, queue_state({{0, {1, 1, 1, 0, 0, 1}}}));
    CHECK_EQ(bench.model.open_tags(), 1, "the started program is still open");
    bench.die_done(90, DieStatus::Ok, page_crc(page));
    EXPECT(bench, response(0, 90, status::aborted, 0, 0, 1, opcode::program, 0));
    bench.host(doorbell(0, -1, 1));
    CLEAN(bench);
}

TEST(doorbell_during_resend_does_not_shorten_it) {
    Bench bench;
    bench.host(command(0, 5, opcode::erase, target(0, 0), 0x80));
    bench.host(command(0, 6, 0x00, target(0, 0), 0));
    bench.host(doorbell(0, 2, -1));
    bench.grant(0, 0, 5);
    bench.die_command(0, 0, 5, die_op::erase, 0x80, 0);
    bench.die_done(5, DieStatus::Ok, 0);
    EXPECT(bench, response(0, 5, status::success, 0, 0, 1, opcode::erase, 0));
    bench.grant(0, 1, 6);
    EXPECT(bench, response(0, 6, status::invalid_command, 1, 1, 2, 0x00, 0));

    bench.link_down();
    bench.link_up();
    EXPECT(bench, queue_state({{0, {2, 2, 2, 2, 0, 0}}}));
    bench.host(doorbell(0, -1, 2));
    EXPECT(bench, response(0, 5, status::success, 0, 0, 1, opcode::erase, 0));
    EXPECT(bench, response(0, 6, status::invalid_command, 1, 1, 2, 0x00, 0));

    // a completion after the snapshot follows the resend
    bench.host(command(0, 7, 0x00, target(0, 0), 0));
    bench.host(doorbell(0, 3, -1));
    bench.grant(0, 2, 7);
    EXPECT(bench, response(0, 7, status::invalid_command, 2, 2, 3, 0x00, 0));
    CLEAN(bench);
}

TEST(link_down_after_egress_done_resends_success_without_data_in) {
    Bench bench;
    Page page = random_page(500);
    bench.model.set_page(1, 2, 0x900, page);
    bench.host(command(6, 30, opcode::read, target(1, 2), 0x900));
    bench.host(doorbell(6, 1, -1));
    bench.grant(6, 0, 30);
    bench.die_command(1, 2, 30, die_op::read, 0x900, 0);
    bench.die_done(30, DieStatus::Ok, page_crc(page));
    // the completion is decided; its DATA IN and RESPONSE are lost with the link
    bench.egress(30, true);

    bench.link_down();
    bench.link_up();
    EXPECT(bench, queue_state({{6, {1, 1, 1, 1, 0, 0}}}));
    EXPECT(bench, response(6, 30, status::success, 0, 0, 1, opcode::read, page_crc(page)));
    bench.host(doorbell(6, -1, 1));
    CLEAN(bench);
}

TEST(link_down_ready_to_transfer_lost_then_data_out_rejected) {
    Bench bench;
    bench.host(command(2, 85, opcode::program, target(4, 1), 0xF80));
    bench.host(doorbell(2, 1, -1));
    bench.grant(2, 0, 85);
    bench.link_down();
    bench.link_up();
    EXPECT(bench, queue_state({{2, {1, 1, 1, 1, 0, 0}}}));
    EXPECT(bench, response(2, 85, status::aborted, 0, 0, 1, opcode::program, 0));
    uint16_t seq = bench.host(data_out(2, 85, random_page(85)));
    EXPECT(bench, reject(2, 85, frame_type::data_out, reason::unexpected_data, seq, 0));
    bench.host(doorbell(2, -1, 1));
    CLEAN(bench);
}

TEST(relink_resends_old_completion_of_reused_tag) {
    Bench bench;
    erase_alone(bench, 0, 9, 0, 0, 0, 0, 0x80);

    // reused on the same queue before the host moves CQ head
    bench.host(command(0, 9, opcode::read, target(1, 0), 0x100));
    bench.host(doorbell(0, 2, -1));
    bench.grant(0, 1, 9);
    bench.die_command(1, 0, 9, die_op::read, 0x100, 0);

    bench.link_down();
    bench.link_up();
    EXPECT(bench, queue_state({{0, {2, 2, 2, 1, 0, 1}}}));
    EXPECT(bench, response(0, 9, status::success, 0, 0, 1, opcode::erase, 0));
    bench.die_done(9, DieStatus::Erased, erased_page_crc);
    EXPECT(bench, response(0, 9, status::aborted, 1, 1, 2, opcode::read, 0));
    bench.host(doorbell(0, -1, 2));
    CLEAN(bench);
}

TEST(core_reset_loses_transport_state_and_keeps_pages) {
    Bench bench;
    Page page = random_page(600);
    bench.host(command(3, 7, opcode::program, target(2, 1), 0x1234));
    bench.host(doorbell(3, 1, -1));
    bench.grant(3, 0, 7);
    EXPECT(bench, ready_to_transfer(3, 7));
    bench.host(data_out(3, 7, page));
    bench.die_command(2, 1, 7, die_op::program, 0x1234, page_crc(page));
    bench.die_done(7, DieStatus::Ok, page_crc(page));
    EXPECT(bench, response(3, 7, status::success, 0, 0, 1, opcode::program, page_crc(page)));

    bench.host(register_write(0, 0, 0x0008, 0x55AA55AA));
    EXPECT(bench, register_response(0, 0, 0x01, 0x00, 0x0008, 0x55AA55AA));
    bench.host(register_write(0, 0, 0x010C, 9));
    EXPECT(bench, register_response(0, 0, 0x01, 0x00, 0x010C, 9));
    bench.host(register_write(0, 0, 0x0010, 16));
    EXPECT(bench, register_response(0, 0, 0x01, 0x00, 0x0010, 16));

    // open tags in several states at the reset
    bench.host(command(3, 8, opcode::read, target(2, 1), 0x1234));
    bench.host(command(3, 9, opcode::erase, target(0, 0), 0x80));
    bench.host(command(3, 10, opcode::program, target(5, 0), 0x100));
    bench.host(command(5, 1, opcode::read, target(6, 0), 0x180));
    bench.host(doorbell(3, 4, -1));
    bench.grant(3, 1, 8);
    bench.die_command(2, 1, 8, die_op::read, 0x1234, 0);
    bench.grant(3, 2, 9);
    bench.die_command(0, 0, 9, die_op::erase, 0x80, 0);
    bench.grant(3, 3, 10);
    EXPECT(bench, ready_to_transfer(3, 10));

    bench.model.core_reset();
    SETTLE(bench, "core reset");
    CHECK_EQ(bench.model.open_tags(), 0, "open tags after a core reset");
    bench.link_up();
    EXPECT(bench, queue_state({}));

    bench.host(register_read(0, 0, 0x0008));
    EXPECT(bench, register_response(0, 0, 0x00, 0x00, 0x0008, 0));
    bench.host(register_read(0, 0, 0x010C));
    EXPECT(bench, register_response(0, 0, 0x00, 0x00, 0x010C, 0));
    bench.host(register_read(0, 0, 0x0010));
    EXPECT(bench, register_response(0, 0, 0x00, 0x00, 0x0010, 128));

    // the old tag numbers are free and the programmed page is kept
    bench.host(command(0, 8, opcode::read, target(2, 1), 0x1234));
    bench.host(command(0, 10, opcode::erase, target(5, 0), 0x100));
    bench.host(doorbell(0, 2, -1));
    bench.grant(0, 0, 8);
    bench.die_command(2, 1, 8, die_op::read, 0x1234, 0);
    bench.grant(0, 1, 10);
    bench.die_command(5, 0, 10, die_op::erase, 0x100, 0);
    bench.die_done(8, DieStatus::Ok, page_crc(page));
    EXPECT(bench, data_in(0, 8, page));
    bench.egress(8, true);
    EXPECT(bench, response(0, 8, status::success, 0, 0, 2, opcode::read, page_crc(page)));
    bench.die_done(10, DieStatus::Ok, 0);
    EXPECT(bench, response(0, 10, status::success, 1, 1, 2, opcode::erase, 0));
    CLEAN(bench);
}

TEST(nop_has_no_effect_either_way) {
    Bench bench;
    Frame nop;
    nop.type = frame_type::nop;
    bench.host(nop);
    EXPECT(bench, nop);
    erase_alone(bench, 0, 1, 0, 0, 0, 0, 0x80);
    bench.host(nop);
    CLEAN(bench);
}

TEST(link_down_after_data_in_received_before_egress_done_ends_aborted) {
    Bench bench;
    read_to_data_in(bench, 6, 31, 0, 1, 2, 0x900, random_page(501));

    bench.link_down();
    bench.egress(31, true);
    bench.link_up();
    EXPECT(bench, queue_state({{6, {1, 1, 1, 1, 0, 0}}}));
    EXPECT(bench, response(6, 31, status::aborted, 0, 0, 1, opcode::read, 0));
    bench.host(doorbell(6, -1, 1));
    CLEAN(bench);
}

// PROGRAM 41 waits for its page behind READ 40 on die 2 of channel 1. The
// front read the DATA OUT before the loss, but the tag engine takes its data
// received event after link_down, so the testbench hands the frame over at
// link_down. The program ends once with ABORTED, no die command for it is
// taken after the relink, and the tag then runs a new PROGRAM on the same die.
TEST(link_down_with_data_out_in_front_ends_aborted_once_and_tag_reused) {
    Bench bench;
    Page read_page = random_page(401);
    Page lost_page = random_page(402);
    Page new_page = random_page(403);
    bench.model.set_page(1, 2, 0x600, read_page);
    bench.host(command(3, 40, opcode::read, target(1, 2), 0x600));
    bench.host(command(3, 41, opcode::program, target(1, 2), 0x680));
    bench.host(doorbell(3, 2, -1));
    bench.grant(3, 0, 40);
    bench.die_command(1, 2, 40, die_op::read, 0x600, 0);
    bench.grant(3, 1, 41);
    EXPECT(bench, ready_to_transfer(3, 41));

    bench.host(data_out(3, 41, lost_page));
    bench.link_down();
    bench.die_done(40, DieStatus::Ok, page_crc(read_page));
    bench.link_up();
    EXPECT(bench, queue_state({{3, {2, 2, 2, 2, 0, 0}}}));
    EXPECT(bench, response(3, 41, status::aborted, 1, 0, 2, opcode::program, 0));
    EXPECT(bench, response(3, 40, status::aborted, 0, 1, 2, opcode::read, 0));
    CHECK_EQ(bench.model.open_tags(), 0, "open tags after the relink");
    FLAGGED(bench, bench.model.die_command({1, 2, 41, die_op::program, 0x680, page_crc(lost_page)}),
            "a die command for a PROGRAM ended by the link loss");
    bench.host(doorbell(3, -1, 2));

    bench.host(command(3, 41, opcode::program, target(1, 2), 0x700));
    bench.host(doorbell(3, 3, -1));
    bench.grant(3, 2, 41);
    EXPECT(bench, ready_to_transfer(3, 41));
    bench.host(data_out(3, 41, new_page));
    bench.die_command(1, 2, 41, die_op::program, 0x700, page_crc(new_page));
    bench.die_done(41, DieStatus::Ok, page_crc(new_page));
    EXPECT(bench, response(3, 41, status::success, 2, 2, 3, opcode::program, page_crc(new_page)));
    bench.host(doorbell(3, -1, 3));
    CLEAN(bench);
}
