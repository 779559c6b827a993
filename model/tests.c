/* Model tests */

#include <math.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "cases.h"
#include "stimulus.h"

static int passed;
static int failed;
static const char *corruption;

static int corrupt(const char *name)
{
    return corruption && strcmp(corruption, name) == 0;
}

static void check(int ok, const char *format, ...)
{
    va_list args;

    printf("%s ", ok ? "PASS" : "FAIL");
    va_start(args, format);
    vprintf(format, args);
    va_end(args);
    printf("\n");
    fflush(stdout);
    if (ok)
        passed++;
    else
        failed++;
}

static uint32_t bits_of(float value)
{
    return fp32_bits(value);
}

static uint32_t random_fp32(uint64_t *state, int exponent_low, int exponent_high)
{
    uint32_t sign = (uint32_t)(random_next(state) & 1) << 31;
    uint32_t exponent = (uint32_t)random_range(state, exponent_low, exponent_high);
    uint32_t fraction = (uint32_t)(random_next(state) & 0x7FFFFF);

    return sign | (exponent << 23) | fraction;
}

static int clamp_exponent(int exponent)
{
    return exponent < 1 ? 1 : exponent > 254 ? 254 : exponent;
}

static void random_capture(uint64_t seed, int32_t radius, capture_t *capture)
{
    uint64_t state = seed;

    for (int band = 0; band < 2; band++) {
        for (int n = 0; n < DPD_SAMPLES; n++) {
            sample_t y = { random_range(&state, -radius, radius), random_range(&state, -radius, radius) };
            sample_t x = { random_range(&state, -16000, 16000), random_range(&state, -16000, 16000) };
            capture->obs[band][n] = pack_sample(y);
            capture->ref[band][n] = pack_sample(x);
        }
    }
}

static void workload_capture(int delay1, int delay2, capture_t *capture)
{
    uint32_t ref1[256], ref2[256], obs[512];

    stimulus_workload(0x44504401ull, delay1, delay2, ref1, ref2, obs);
    capture_periodic(ref1, ref2, obs, 300, 299, 301, delay1, delay2, capture);
}

/* Fixed-point helpers and band separation */

static void test_fixed_point(void)
{
    static const struct { int64_t value; int shift; int64_t expect; } ties[] = {
        { 3, 1, 2 }, { 5, 1, 2 }, { -3, 1, -2 }, { -5, 1, -2 }, { -1, 1, 0 }, { 1, 1, 0 },
        { 7, 2, 2 }, { 6, 2, 2 }, { 10, 2, 2 }, { -6, 2, -2 }, { -10, 2, -2 }, { 49152, 15, 2 },
    };
    int bad = 0;

    printf("test fixed_point: rounding, saturation, mixing and kernels\n");
    for (unsigned k = 0; k < sizeof(ties) / sizeof(ties[0]); k++) {
        int64_t expect = ties[k].expect + (corrupt("fixed_point") && k == 0);
        if (rne(ties[k].value, ties[k].shift) != expect) {
            printf("  rne(%lld, %d) = %lld, expected %lld\n", (long long)ties[k].value, ties[k].shift,
                   (long long)rne(ties[k].value, ties[k].shift), (long long)expect);
            bad++;
        }
    }
    check(bad == 0, "fixed_point rne ties to even");

    check(sat_s16(40000) == 32767 && sat_s16(-40000) == -32768 && sat_u16(-1) == 0 && sat_u16(70000) == 65535,
          "fixed_point saturation");

    /* Check the mixing of (1, 2) over four phases and the saturated negation of -32768 */
    static const int expect_band[2][4][2] = {
        { { 1, 2 }, { 2, -1 }, { -1, -2 }, { -2, 1 } },
        { { 1, 2 }, { -2, 1 }, { -1, -2 }, { 2, -1 } },
    };
    bad = 0;
    for (int band = 1; band <= 2; band++) {
        for (uint32_t n = 0; n < 8; n++) {
            sample_t y = mix_band(band, n, (sample_t){ 1, 2 });
            if (y.i != expect_band[band - 1][n & 3][0] || y.q != expect_band[band - 1][n & 3][1])
                bad++;
        }
    }
    sample_t negated = mix_band(1, 2, (sample_t){ -32768, -32768 });
    check(bad == 0 && negated.i == 32767 && negated.q == 32767, "fixed_point mixing table and saturated negation");

    /* Check the kernels at full scale, where the envelope saturates at 65535 */
    sample_t kernel[2][4];
    kernels((sample_t){ -32768, -32768 }, (sample_t){ 16384, 0 }, kernel);
    check(kernel[0][1].i == -32768 && kernel[0][1].q == -32768 && kernel[1][2].i == 32767
              && kernel[1][1].i == 4096 && kernel[0][2].i == -8192 && kernel[0][3].i == -16384,
          "fixed_point kernels at full scale (%d %d %d %d)", kernel[0][1].i, kernel[1][2].i, kernel[1][1].i,
          kernel[0][3].i);
}

/* Pass table coverage and count */

static void test_pass_table(void)
{
    static const int lower_bound[5] = { 0, 0, 140, 94, 70 };
    static const int plan_count[5] = { 0, 0, 140, 94, 70 };
    capture_t capture;
    gram_sums_t direct;
    static gram_sums_t through_table;

    random_capture(11, 30000, &capture);
    gram_direct(&capture, &direct);

    for (int lanes = 2; lanes <= 4; lanes++) {
        pass_table_t table;
        int count[DPD_UNKNOWNS][DPD_UNKNOWNS + 1];
        int bad_rows = 0;
        int missing = 0;
        int repeated = 0;

        if (pass_table_load(lanes, &table) != 0) {
            check(0, "pass_table LANES %d: table not found", lanes);
            continue;
        }
        if (corrupt("pass_table") && lanes == 3)
            table.pass[0].column[0] = table.pass[0].column[1];

        memset(count, 0, sizeof(count));
        for (int p = 0; p < table.count; p++) {
            const pass_t *pass = &table.pass[p];
            for (int slot = 0; slot < 2; slot++)
                if (pass->row[slot] >= DPD_UNKNOWNS)
                    bad_rows++;
            if (pass->row[0] == pass->row[1])
                bad_rows++;
            for (int lane = 0; lane < lanes; lane++) {
                if (pass->column[lane] > DPD_RHS_INDEX) {
                    bad_rows++;
                    continue;
                }
                for (int slot = 0; slot < 2; slot++) {
                    int i = pass->row[slot];
                    int j = pass->column[lane];
                    if (!pass->valid[lane][slot] || i >= DPD_UNKNOWNS)
                        continue;
                    count[i < j ? i : j][i < j ? j : i]++;
                }
            }
        }
        for (int i = 0; i < DPD_UNKNOWNS; i++) {
            for (int j = i; j <= DPD_RHS_INDEX; j++) {
                missing += count[i][j] == 0;
                repeated += count[i][j] > 1;
            }
        }

        long cycles = 512L * table.count + 60;
        long budget = 150000 / lanes;
        int spare = pass_table_spare_valid(lanes);
        printf("  LANES %d: %d passes (lower bound %d, plan %d), %ld cycles of %ld\n", lanes, table.count,
               lower_bound[lanes], plan_count[lanes], cycles, budget);
        check(bad_rows == 0 && spare == 0, "pass_table LANES %d rows and columns valid (%d bad, %d spare valid bits)",
              lanes, bad_rows, spare);
        check(missing == 0 && repeated == 0, "pass_table LANES %d covers 560 entries once (%d missing, %d repeated)",
              lanes, missing, repeated);
        check(table.count >= lower_bound[lanes] && table.count <= plan_count[lanes] && cycles <= budget,
              "pass_table LANES %d count %d within %d..%d and %ld cycles within %ld", lanes, table.count,
              lower_bound[lanes], plan_count[lanes], cycles, budget);

        /* Compare the Gram through the table with the direct sums */
        int faults = gram_accumulate(&capture, &table, &through_table);
        int differ = 0;
        for (int i = 0; i < DPD_UNKNOWNS; i++)
            for (int j = i; j <= DPD_RHS_INDEX; j++)
                if (through_table.written[i][j] != 1 || through_table.entry[i][j].re != direct.entry[i][j].re
                    || through_table.entry[i][j].im != direct.entry[i][j].im)
                    differ++;
        check(faults == 0 && differ == 0, "pass_table LANES %d Gram through the table equals the direct sums (%d differ)",
              lanes, differ);
        pass_table_free(&table);
    }
}

/* Gram macro map */

static void test_gram_map(void)
{
    static const struct { int i, j, macro, address; } spots[] = {
        { 0, 4, 0, 0 }, { 3, 31, 0, 111 }, { 4, 8, 0, 112 }, { 5, 10, 0, 118 }, { 4, 12, 1, 0 },
        { 5, 14, 1, 6 }, { 24, 28, 3, 48 },
        { 0, 0, 3, 64 }, { 1, 2, 3, 69 }, { 23, 23, 3, 123 }, { 24, 24, 4, 0 }, { 28, 31, 4, 13 },
        { 31, 31, 4, 19 }, { 0, 32, 4, 20 }, { 31, 32, 4, 51 }, { 7, 5, 3, 80 },
    };
    static const int expect_words[DPD_GRAM_MACROS] = { 128, 128, 128, 124, 52 };
    int used[DPD_GRAM_MACROS][DPD_GRAM_WORDS];
    int collisions = 0;
    int out_of_range = 0;
    int wrong_words = 0;
    int wrong_spots = 0;

    printf("test gram_map: 560 entries in five macros\n");
    memset(used, 0, sizeof(used));
    for (int i = 0; i < DPD_UNKNOWNS; i++) {
        for (int j = i; j <= DPD_RHS_INDEX; j++) {
            int macro, address;
            gram_addr(i, j, &macro, &address);
            if (macro < 0 || macro >= DPD_GRAM_MACROS || address < 0 || address >= DPD_GRAM_WORDS) {
                out_of_range++;
                continue;
            }
            collisions += used[macro][address]++ > 0;
        }
    }
    for (int macro = 0; macro < DPD_GRAM_MACROS; macro++)
        for (int address = 0; address < DPD_GRAM_WORDS; address++)
            wrong_words += used[macro][address] != (address < expect_words[macro]);
    for (unsigned k = 0; k < sizeof(spots) / sizeof(spots[0]); k++) {
        int macro, address;
        int expect = spots[k].address + (corrupt("gram_map") && k == 0);
        gram_addr(spots[k].i, spots[k].j, &macro, &address);
        if (macro != spots[k].macro || address != expect) {
            printf("  {%d, %d} at macro %d word %d, expected %d word %d\n", spots[k].i, spots[k].j, macro, address,
                   spots[k].macro, expect);
            wrong_spots++;
        }
    }
    check(out_of_range == 0 && collisions == 0, "gram_map distinct words (%d collisions)", collisions);
    check(wrong_words == 0, "gram_map fills 128, 128, 128, 124 and 52 words from address 0");
    check(wrong_spots == 0, "gram_map entries placed per the block table (%d wrong)", wrong_spots);
}

/* FMA against the rules and against fmaf */

static void test_fma(void)
{
    static const struct { uint32_t x, y, z, expect; const char *what; } directed[] = {
        { 0x3F800000, 0x3F800000, 0xBF800000, 0x00000000, "1 - 1 is +0" },
        { 0xBF800000, 0x3F800000, 0x3F800000, 0x00000000, "-1 + 1 is +0" },
        { 0x80000000, 0x3F800000, 0x80000000, 0x80000000, "-0 * 1 + -0 is -0" },
        { 0x00000000, 0xBF800000, 0x80000000, 0x80000000, "+0 * -1 + -0 is -0" },
        { 0x00000000, 0x3F800000, 0x80000000, 0x00000000, "+0 * 1 + -0 is +0" },
        { 0x00000001, 0x3F800000, 0x00000000, 0x00000000, "subnormal input is zero" },
        { 0x807FFFFF, 0x3F800000, 0x80000000, 0x80000000, "negative subnormal input is -0" },
        { 0x3F800000, 0x00800000, 0x80000001, 0x00800000, "subnormal addend is zero" },
        { 0x3F7FFFFF, 0x00800000, 0x00000000, 0x00000000, "result below 2**-126 flushes" },
        { 0xBF7FFFFF, 0x00800000, 0x00000000, 0x80000000, "negative result below 2**-126 flushes to -0" },
        { 0x3F800001, 0x00800000, 0x00000000, 0x00800001, "result at 2**-126 is kept" },
        { 0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000, "overflow to +inf" },
        { 0x7F7FFFFF, 0x3F800000, 0x73800000, 0x7F800000, "rounding up to 2**128 gives inf" },
        { 0x7FC12345, 0x3F800000, 0x3F800000, FP32_NAN, "NaN input gives the default NaN" },
        { 0x3F800000, 0x3F800000, 0xFF812345, FP32_NAN, "NaN addend gives the default NaN" },
        { 0x00000000, 0x7F800000, 0x3F800000, FP32_NAN, "0 * inf is NaN" },
        { 0x00000001, 0x7F800000, 0x3F800000, FP32_NAN, "subnormal * inf is NaN" },
        { 0x7F800000, 0x3F800000, 0xFF800000, FP32_NAN, "inf - inf is NaN" },
        { 0x7F800000, 0xBF800000, 0x3F800000, 0xFF800000, "inf * -1 + 1 is -inf" },
        { 0x3F800000, 0x3F800000, 0xFF800000, 0xFF800000, "1 + -inf is -inf" },
        { 0x3F800003, 0x3F800001, 0xBF800000, 0x35000001, "cancellation keeps the low product bits" },
        { 0x3F800000, 0x33800000, 0x3F800000, 0x3F800000, "tie to even stays" },
        { 0x3F800000, 0x33800001, 0x3F800000, 0x3F800001, "above the tie rounds up" },
        { 0x3F800000, 0x33800000, 0x3F800001, 0x3F800002, "tie to even rounds up from odd" },
    };
    uint64_t state = 2024;
    long compared = 0;
    long skipped = 0;
    long mismatches = 0;
    int bad = 0;

    printf("test fma: %zu directed cases and random cross-check against fmaf\n", sizeof(directed) / sizeof(directed[0]));
    for (unsigned k = 0; k < sizeof(directed) / sizeof(directed[0]); k++) {
        uint32_t got = fma32(directed[k].x, directed[k].y, directed[k].z);
        if (got != directed[k].expect) {
            printf("  %s: fma(%08x, %08x, %08x) = %08x, expected %08x\n", directed[k].what, directed[k].x,
                   directed[k].y, directed[k].z, got, directed[k].expect);
            bad++;
        }
    }
    check(bad == 0, "fma directed cases of the plan's rules (%d wrong)", bad);

    for (long k = 0; k < 3000000; k++) {
        uint32_t x, y, z;
        int kind = k % 4;

        if (kind == 0) {
            x = random_fp32(&state, 97, 157);
            y = random_fp32(&state, 97, 157);
            int ez = ((x >> 23) & 0xFF) + ((y >> 23) & 0xFF) - 127 + random_range(&state, -30, 30);
            z = random_fp32(&state, clamp_exponent(ez), clamp_exponent(ez));
        } else if (kind == 1) {
            /* Move z a few units from minus the rounded product to force cancellation */
            x = random_fp32(&state, 64, 190);
            y = random_fp32(&state, 64, 190);
            float product = fp32_value(x) * fp32_value(y);
            z = fp32_neg(bits_of(product)) + (uint32_t)random_range(&state, -3, 3);
        } else if (kind == 2) {
            x = random_fp32(&state, 1, 254);
            y = random_fp32(&state, 1, 254);
            z = random_fp32(&state, 1, 254);
        } else {
            x = (uint32_t)random_next(&state);
            y = (uint32_t)random_next(&state);
            z = (uint32_t)random_next(&state);
        }

        int subnormal = ((x >> 23 & 0xFF) == 0 && (x & 0x7FFFFF)) || ((y >> 23 & 0xFF) == 0 && (y & 0x7FFFFF))
                     || ((z >> 23 & 0xFF) == 0 && (z & 0x7FFFFF));
        uint32_t reference_z = corrupt("fma") ? z ^ 1 : z;
        float reference = fmaf(fp32_value(x), fp32_value(y), fp32_value(reference_z));
        uint32_t expect = bits_of(reference);
        uint32_t got = fma32(x, y, z);

        if (subnormal || (fabsf(reference) < 0x1p-125f && reference != 0)) {
            skipped++;
            continue;
        }
        compared++;
        if (isnan(reference) ? got != FP32_NAN : got != expect) {
            if (mismatches < 5)
                printf("  fma(%08x, %08x, %08x) = %08x, fmaf gives %08x\n", x, y, z, got, expect);
            mismatches++;
        }
    }
    printf("  %ld compared, %ld outside the cross-check range\n", compared, skipped);
    check(mismatches == 0 && compared > 2000000, "fma matches fmaf in %ld cases (%ld mismatches)", compared, mismatches);
}

/* Accumulator to FP32 */

static void test_convert(void)
{
    uint64_t state = 77;
    long mismatches = 0;
    int bad = 0;

    printf("test convert: 48-bit accumulators to FP32 times 2**-30\n");
    bad += acc_to_fp32(0) != 0;
    bad += acc_to_fp32(1) != 0x30800000;
    bad += acc_to_fp32((1 << 24) + 1) != 0x3C800000;
    bad += acc_to_fp32((1 << 24) + 3) != 0x3C800002;
    bad += acc_to_fp32(-((1 << 24) + 3)) != 0xBC800002;
    bad += acc_to_fp32(((int64_t)1 << 47) - 1) != 0x48000000;
    check(bad == 0, "convert directed values and ties (%d wrong)", bad);

    for (long k = 0; k < 1000000; k++) {
        int length = random_range(&state, 1, 47);
        int64_t value = (int64_t)(random_next(&state) >> (64 - length));
        if (random_next(&state) & 1)
            value = -value;
        uint32_t expect = bits_of(ldexpf((float)value, -30));
        if (corrupt("convert") && k == 1000)
            expect ^= 1;
        if (acc_to_fp32(value) != expect)
            mismatches++;
    }
    check(mismatches == 0, "convert matches the C conversion in 1000000 cases (%ld mismatches)", mismatches);
}

/* FP32 to 18-bit coefficient */

static void test_coefficient(void)
{
    static const struct { uint32_t x; int32_t expect; } directed[] = {
        { 0x37000000, 0 }, { 0x37C00000, 2 }, { 0xB7C00000, -2 }, { 0x37A00000, 1 }, { 0x40000000, 131071 },
        { 0xC0000000, -131072 }, { 0x3FFFFF00, 131070 }, { 0x3FFFFF80, 131071 }, { 0x3FFFFFC0, 131071 }, { 0x7F800000, 131071 }, { 0xFF800000, -131072 },
        { 0x7FC00000, 0 }, { 0xFFC00000, 0 }, { 0x80000000, 0 }, { 0x00000001, 0 }, { 0x3F800000, 65536 },
    };
    uint64_t state = 99;
    long mismatches = 0;
    int bad = 0;

    printf("test coefficient: FP32 to 18 bits with 16 fractional bits\n");
    for (unsigned k = 0; k < sizeof(directed) / sizeof(directed[0]); k++) {
        if (coef_from_fp32(directed[k].x) != directed[k].expect) {
            printf("  %08x gives %d, expected %d\n", directed[k].x, coef_from_fp32(directed[k].x), directed[k].expect);
            bad++;
        }
    }
    check(bad == 0, "coefficient directed values (%d wrong)", bad);

    for (long k = 0; k < 1000000; k++) {
        uint32_t x = random_fp32(&state, 100, 130);
        double scaled = nearbyint((double)fp32_value(x) * 65536.0);
        int32_t expect = scaled > 131071 ? 131071 : scaled < -131072 ? -131072 : (int32_t)scaled;
        if (corrupt("coefficient"))
            expect = (int32_t)floor((double)fp32_value(x) * 65536.0 + 0.25);
        if (coef_from_fp32(x) != expect)
            mismatches++;
    }
    check(mismatches == 0, "coefficient matches double rounding in 1000000 cases (%ld mismatches)", mismatches);
}

/* Seed table and Newton steps */

static uint32_t rsqrt_model(uint32_t d)
{
    uint32_t h = fma32(d, FP32_HALF, FP32_NEG_ZERO);
    uint32_t y = rsqrt_seed(d);

    for (int step = 0; step < 2; step++) {
        uint32_t t = fma32(y, y, FP32_NEG_ZERO);
        uint32_t u = fma32(fp32_neg(h), t, FP32_ONE_HALF);
        y = fma32(y, u, FP32_NEG_ZERO);
    }
    return y;
}

static void test_rsqrt(void)
{
    uint64_t state = 5;
    int table_bad = 0;
    double worst = 0;
    double worst_seed = 0;

    printf("test rsqrt: seed table and two Newton steps\n");
    for (int p = 0; p < 2; p++) {
        for (int i = 0; i < 64; i++) {
            int parity = corrupt("rsqrt") ? 1 - p : p;
            double c = (1 + (i + 0.5) / 64) * (1 + parity);
            double value = floor(256 * (2 / sqrt(c) - 1) + 0.5);
            int expect = value > 255 ? 255 : (int)value;
            uint32_t d = ((uint32_t)(p ? 128 : 127) << 23) | ((uint32_t)i << 17);
            uint32_t seed = rsqrt_seed(d);
            table_bad += (int)((seed >> 15) & 0xFF) != expect;
        }
    }
    check(table_bad == 0, "rsqrt seed table matches the plan's formula (%d wrong)", table_bad);

    for (long k = 0; k < 200000; k++) {
        uint32_t d = random_fp32(&state, 127 - 120, 127 + 120) & 0x7FFFFFFF;
        double exact = 1 / sqrt((double)fp32_value(d));
        double seed_error = fabs(fp32_value(rsqrt_seed(d)) / exact - 1);
        double error = fabs(fp32_value(rsqrt_model(d)) / exact - 1);
        if (error > worst)
            worst = error;
        if (seed_error > worst_seed)
            worst_seed = seed_error;
    }
    printf("  worst relative error: seed %.2e, after two steps %.2e\n", worst_seed, worst);
    check(worst_seed < 0x1p-7 && worst < 0x1p-21, "rsqrt within 2**-21 of 1/sqrt(d) for d in 2**-120 .. 2**121");
}

/* Capture alignment of the two bands */

static void ramp_streams(int shift2, uint32_t *ref1, uint32_t *ref2, long ref_length, uint32_t *obs, long obs_length)
{
    /* Band 1 carries I = n and band 2 carries Q = n, so each decimated sample k decodes as instant 2k - 11 */
    for (long n = 0; n < obs_length; n++) {
        sample_t band1 = { (int32_t)n, 0 };
        sample_t band2 = { 0, (int32_t)(n + shift2) };
        sample_t up1 = mix_band(2, (uint32_t)n, band1);
        sample_t up2 = mix_band(1, (uint32_t)n, band2);
        obs[n] = pack_sample((sample_t){ up1.i + up2.i, up1.q + up2.q });
    }
    for (long m = 0; m < ref_length; m++) {
        ref1[m] = pack_sample((sample_t){ (int32_t)m, 1 });
        ref2[m] = pack_sample((sample_t){ (int32_t)m, 2 });
    }
}

static void test_capture_alignment(void)
{
    static const int delays[][2] = { { 40, 43 }, { 43, 40 }, { 5, 9 }, { 0, 0 }, { 1023, 1000 }, { 0, 1023 } };
    enum { REF_LENGTH = 4096, OBS_LENGTH = 8192 };
    static uint32_t ref1[REF_LENGTH], ref2[REF_LENGTH], obs[OBS_LENGTH];
    streams_t streams;

    printf("test capture_alignment: both observation captures hold one instant at each address\n");
    ramp_streams(corrupt("capture_alignment") ? 2 : 0, ref1, ref2, REF_LENGTH, obs, OBS_LENGTH);
    streams.ref[0] = ref1;
    streams.ref[1] = ref2;
    streams.ref_length[0] = REF_LENGTH;
    streams.ref_length[1] = REF_LENGTH;
    streams.obs = obs;
    streams.obs_length = OBS_LENGTH;

    for (unsigned k = 0; k < sizeof(delays) / sizeof(delays[0]); k++) {
        int d1 = delays[k][0];
        int d2 = delays[k][1];
        int latest = d1 > d2 ? d1 : d2;
        uint32_t start = capture_start(300, 299, 301);
        capture_t capture;
        int skew = 0;
        int wrong_instant = 0;
        int wrong_lead = 0;

        if (capture_streams(&streams, start, d1, d2, &capture) != 0) {
            check(0, "capture_alignment d1 %d d2 %d: streams too short", d1, d2);
            continue;
        }
        for (int n = 0; n < DPD_SAMPLES; n++) {
            sample_t y1 = unpack_sample(capture.obs[0][n]);
            sample_t y2 = unpack_sample(capture.obs[1][n]);
            int instant1 = (y1.i + 11) / 2;
            int instant2 = (y2.q + 11) / 2;
            skew += instant1 != instant2 || y1.q != 0 || y2.i != 0;
            wrong_instant += instant1 != (int)start + latest + n;
            wrong_lead += unpack_sample(capture.ref[0][n]).i != instant1 - d1;
            wrong_lead += unpack_sample(capture.ref[1][n]).i != instant2 - d2;
        }
        check(skew == 0 && wrong_instant == 0 && wrong_lead == 0,
              "capture_alignment d1 %d d2 %d: %d skewed, %d off the start, %d with the wrong lead", d1, d2, skew,
              wrong_instant, wrong_lead);
    }
}

/* Periodic streams give one capture wherever the arm falls */

static void test_capture_arm(void)
{
    static const uint32_t arms[][4] = {
        { 0, 0, 0, 256 }, { 252, 250, 251, 256 }, { 253, 250, 251, 512 }, { 300, 299, 301, 512 },
        { 1000, 1003, 998, 1024 }, { 65535, 2, 0, 256 }, { 65530, 65531, 65529, 0 },
    };
    uint32_t ref1[256], ref2[256], obs[512];
    capture_t first;

    printf("test capture_arm: start index and arm independence\n");
    stimulus_workload(0x44504401ull, 5, 9, ref1, ref2, obs);
    for (unsigned k = 0; k < sizeof(arms) / sizeof(arms[0]); k++) {
        capture_t capture;
        uint32_t start = capture_start(arms[k][0], arms[k][1], arms[k][2]);

        if (corrupt("capture_arm") && k == 3)
            ref1[17] ^= 0x10;
        capture_periodic(ref1, ref2, obs, arms[k][0], arms[k][1], arms[k][2], 5, 9, &capture);
        if (k == 0)
            first = capture;
        check(start == arms[k][3] && memcmp(&capture, &first, sizeof(capture)) == 0,
              "capture_arm at indices %u, %u, %u: start %u, same capture", arms[k][0], arms[k][1], arms[k][2], start);
    }
}

/* Recovery of a known coefficient set through the joint fit */

static double coefficient_error(const uint32_t w[DPD_UNKNOWNS][2], const double known[DPD_UNKNOWNS][2])
{
    double sum = 0;

    for (int u = 0; u < DPD_UNKNOWNS; u++) {
        double re = fp32_value(w[u][0]) - known[u][0];
        double im = fp32_value(w[u][1]) - known[u][1];
        sum += re * re + im * im;
    }
    return sqrt(sum);
}

static void test_recovery(void)
{
    static sample_t phi[DPD_SAMPLES][DPD_UNKNOWNS];
    static adaptation_t run;
    static const double kernel_scale[4] = { 1.0, 0.3, 0.3, 0.1 };
    pass_table_t table;
    capture_t capture;
    double known[DPD_UNKNOWNS][2];
    double used[DPD_UNKNOWNS][2];
    double norm = 0;
    uint64_t state = 31;

    printf("test recovery: known coefficients from synthetic captures\n");
    if (pass_table_load(3, &table) != 0) {
        check(0, "recovery: pass table not found");
        return;
    }

    /* Draw random observation captures and a known coefficient set */
    random_capture(41, 24000, &capture);
    basis_matrix(&capture, phi);
    for (int u = 0; u < DPD_UNKNOWNS; u++) {
        double scale = kernel_scale[(u / 4) % 4] / (1 + u % 4);
        known[u][0] = scale * random_range(&state, -1000, 1000) / 1000.0;
        known[u][1] = scale * random_range(&state, -1000, 1000) / 1000.0;
    }

    /* Scale the set so that each band's part of the target stays within 30000 */
    double largest = 0;
    for (int n = 0; n < DPD_SAMPLES; n++) {
        for (int band = 0; band < 2; band++) {
            double re = 0, im = 0;
            for (int u = 16 * band; u < 16 * band + 16; u++) {
                re += phi[n][u].i * known[u][0] - phi[n][u].q * known[u][1];
                im += phi[n][u].i * known[u][1] + phi[n][u].q * known[u][0];
            }
            largest = fmax(largest, fmax(fabs(re), fabs(im)));
        }
    }
    for (int u = 0; u < DPD_UNKNOWNS; u++) {
        known[u][0] *= 30000 / largest;
        known[u][1] *= 30000 / largest;
        norm += known[u][0] * known[u][0] + known[u][1] * known[u][1];
    }
    norm = sqrt(norm);

    /* Round each band's part of Phi w into its reference */
    memcpy(used, known, sizeof(used));
    if (corrupt("recovery")) {
        used[3][0] *= 2;
        used[3][1] *= 2;
    }
    double quantization = 0;
    for (int n = 0; n < DPD_SAMPLES; n++) {
        for (int band = 0; band < 2; band++) {
            double re = 0, im = 0;
            for (int u = 16 * band; u < 16 * band + 16; u++) {
                re += phi[n][u].i * used[u][0] - phi[n][u].q * used[u][1];
                im += phi[n][u].i * used[u][1] + phi[n][u].q * used[u][0];
            }
            sample_t x = { (int32_t)nearbyint(re), (int32_t)nearbyint(im) };
            capture.ref[band][n] = pack_sample(x);
            quantization = fmax(quantization, fmax(fabs(x.i - re), fabs(x.q - im)));
        }
    }

    /* Derive the tolerance from the target rounding and the FP32 solve */
    double smallest, largest_eigen;
    gram_eigen_range(&capture, &smallest, &largest_eigen);
    double condition = largest_eigen / smallest;
    double target_term = sqrt(2.0 * DPD_SAMPLES) / sqrt(smallest);
    double fp32_term = DPD_UNKNOWNS * 0x1p-24 * condition * norm;
    double tolerance = target_term + fp32_term;
    printf("  |w| %.3f, Gram eigenvalues %.3e .. %.3e, condition %.3e, largest rounding %.3f LSB\n", norm, smallest,
           largest_eigen, condition, quantization);
    printf("  tolerance %.3e = %.3e (target) + %.3e (FP32)\n", tolerance, target_term, fp32_term);

    model_rhs_per_band = 0;
    int status = adapt(&capture, &table, 0, &run);
    double joint = status == 0 && !run.result.pivot_error ? coefficient_error(run.result.w, known) : INFINITY;
    printf("  joint right-hand side: error %.3e\n", joint);
    check(joint <= tolerance, "recovery with the joint target within tolerance (%.3e <= %.3e)", joint, tolerance);

    model_rhs_per_band = 1;
    status = adapt(&capture, &table, 0, &run);
    model_rhs_per_band = 0;
    double per_band = status == 0 && !run.result.pivot_error ? coefficient_error(run.result.w, known) : INFINITY;
    printf("  right-hand side per band: error %.3e, %.1f dB relative to |w|\n", per_band, 20 * log10(per_band / norm));
    check(per_band > 10 * tolerance, "recovery with a right-hand side per band is biased beyond ten times the tolerance");
    pass_table_free(&table);
}

/* Pivot errors */

static void test_pivot(void)
{
    static adaptation_t run;
    static const struct { const char *what; uint32_t loading; int zero_obs; int column; } runs[] = {
        { "loading +inf", 0x7F800000, 0, 0 },
        { "loading -inf", 0xFF800000, 0, 0 },
        { "loading NaN", 0x7FC00000, 0, 0 },
        { "all-zero observation, loading 0", 0x00000000, 1, 0 },
        { "all-zero observation, loading -0", 0x80000000, 1, 0 },
        { "loading -1.0", 0xBF800000, 0, -1 },
        { "loading 2**-10", 0x3A800000, 0, -2 },
        { "all-zero observation, loading 2**-125", 0x01000000, 1, 0 },
        { "all-zero observation, loading 2**-124", 0x01800000, 1, -2 },
        { "all-zero observation, loading 2**124", 0x7D800000, 1, -2 },
        { "all-zero observation, loading 2**125", 0x7E000000, 1, 0 },
    };
    pass_table_t table;
    capture_t workload;

    printf("test pivot: error bit and column\n");
    if (pass_table_load(3, &table) != 0) {
        check(0, "pivot: pass table not found");
        return;
    }
    workload_capture(5, 9, &workload);

    for (unsigned k = 0; k < sizeof(runs) / sizeof(runs[0]); k++) {
        capture_t capture = workload;
        uint32_t loading = runs[k].loading;

        if (runs[k].zero_obs)
            memset(capture.obs, 0, sizeof(capture.obs));
        if (corrupt("pivot") && k == 0)
            loading = FP32_ONE;
        adapt(&capture, &table, loading, &run);
        if (runs[k].column == -2)
            check(!run.result.pivot_error, "pivot %s: no error", runs[k].what);
        else if (runs[k].column == -1)
            check(run.result.pivot_error, "pivot %s: error at column %d", runs[k].what, run.result.error_column);
        else
            check(run.result.pivot_error && run.result.error_column == runs[k].column,
                  "pivot %s: error at column %d (expected %d)", runs[k].what,
                  run.result.pivot_error ? run.result.error_column : -1, runs[k].column);
    }

    /* Cancel G(0,0) exactly for a zero pivot */
    adapt(&workload, &table, 0, &run);
    uint32_t diagonal = (uint32_t)gram_read(&run.gram, 0, 0);
    adapt(&workload, &table, fp32_neg(diagonal), &run);
    check(run.result.pivot_error && run.result.error_column == 0, "pivot zero by cancellation at column 0");
    pass_table_free(&table);
}

/* The solve with fmaf in place of the integer FMA, on cases where the two must agree */

static long unchecked_operations;

static uint32_t fma_reference(uint32_t x, uint32_t y, uint32_t z)
{
    for (int k = 0; k < 3; k++) {
        uint32_t operand = k == 0 ? x : k == 1 ? y : z;
        if (((operand >> 23) & 0xFF) == 0 && (operand & 0x7FFFFF))
            unchecked_operations++;
    }
    float result = fmaf(fp32_value(x), fp32_value(y), fp32_value(z));
    if (isnan(result))
        return FP32_NAN;
    if (result != 0 && fabsf(result) < 0x1p-125f)
        unchecked_operations++;
    return fp32_bits(result);
}

static void test_solver_order(void)
{
    static const int delays[][2] = { { 5, 9 }, { 40, 43 }, { 1023, 1000 } };
    static adaptation_t run;
    static gram_image_t image;
    pass_table_t table;

    printf("test solver_order: solve with fmaf gives the same bits where no rule differs\n");
    if (pass_table_load(3, &table) != 0) {
        check(0, "solver_order: pass table not found");
        return;
    }
    for (unsigned k = 0; k < sizeof(delays) / sizeof(delays[0]); k++) {
        capture_t capture;
        solve_result_t reference;

        workload_capture(delays[k][0], delays[k][1], &capture);
        adapt(&capture, &table, 0x3A800000, &run);

        image = run.gram;
        unchecked_operations = 0;
        solver_fma = fma_reference;
        solve(&image, corrupt("solver_order") ? 0x3A800001 : 0x3A800000, &reference);
        solver_fma = fma32;

        int same = !run.result.pivot_error && !reference.pivot_error
                && memcmp(&image, &run.final, sizeof(image)) == 0
                && memcmp(reference.w, run.result.w, sizeof(reference.w)) == 0;
        check(same && unchecked_operations == 0,
              "solver_order delays %d, %d: %ld FMA operations, Gram macros and coefficients identical (%ld unchecked)",
              delays[k][0], delays[k][1], run.result.fma_count, unchecked_operations);
    }
    pass_table_free(&table);
}

int run_tests(const char *corrupt_name)
{
    static const char *names[] = {
        "fixed_point", "pass_table", "gram_map", "fma", "convert", "coefficient", "rsqrt",
        "capture_alignment", "capture_arm", "recovery", "pivot", "solver_order",
    };
    int known = corrupt_name == NULL;

    for (unsigned k = 0; k < sizeof(names) / sizeof(names[0]); k++)
        known |= corrupt_name && strcmp(corrupt_name, names[k]) == 0;
    if (!known) {
        fprintf(stderr, "test: unknown corruption %s\n", corrupt_name);
        return 2;
    }
    corruption = corrupt_name;
    if (corruption)
        printf("test: input of %s corrupted, so its checks must fail\n", corruption);

    test_fixed_point();
    test_pass_table();
    test_gram_map();
    test_fma();
    test_convert();
    test_coefficient();
    test_rsqrt();
    test_capture_alignment();
    test_capture_arm();
    test_recovery();
    test_pivot();
    test_solver_order();

    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
