/* Testbench vectors */

#include <errno.h>
#include <stdio.h>
#include <string.h>
#include <sys/stat.h>

#include "cases.h"
#include "stimulus.h"

enum { WORKLOAD, FULL_SCALE, ZERO_OBSERVATION };

typedef struct {
    const char *name;
    int stimulus;
    int path_delay1;
    int path_delay2;
    int delay1;
    int delay2;
    uint32_t loading;
    const char *purpose;
} case_t;

#define WORKLOAD_SEED 0x44504401ull
#define FULL_SCALE_SEED 0x5346ull
#define LOADING_2_POW_M10 0x3A800000u

static const case_t cases[] = {
    { "workload", WORKLOAD, 5, 9, 5, 9, LOADING_2_POW_M10,
      "Two-band signal through a compressive amplifier with memory, band delays 5 and 9." },
    { "delays", WORKLOAD, 40, 43, 40, 43, LOADING_2_POW_M10,
      "The workload signal with band delays 40 and 43, so that the two bands are skewed." },
    { "zero_delay", WORKLOAD, 0, 0, 0, 0, LOADING_2_POW_M10,
      "The workload signal with both band delays 0." },
    { "max_delay", WORKLOAD, 1023, 1000, 1023, 1000, LOADING_2_POW_M10,
      "The workload signal with band delays 1023 and 1000." },
    { "full_scale", FULL_SCALE, 0, 0, 5, 9, LOADING_2_POW_M10,
      "Every sample of every stream at +32767, -32767 or -32768 in I and Q." },
    { "pivot_zero", ZERO_OBSERVATION, 5, 9, 5, 9, 0x00000000u,
      "All-zero observation with loading 0, so the first pivot is zero." },
    { "pivot_negative", WORKLOAD, 5, 9, 5, 9, 0xBF800000u,
      "The workload with loading -1.0, so a pivot goes negative." },
    { "load_inf", WORKLOAD, 5, 9, 5, 9, 0x7F800000u,
      "The workload with loading +inf." },
    { "load_nan", WORKLOAD, 5, 9, 5, 9, 0x7FC00000u,
      "The workload with loading NaN." },
    { "load_alt", WORKLOAD, 5, 9, 12, 3, 0x3C800000u,
      "The workload streams with loading 2**-6 and band delays 12 and 3." },
};

/* Arm the model run at these indices, since any others give the same capture */
#define ARM_REF1 300
#define ARM_REF2 299
#define ARM_OBS 301

static FILE *open_file(const char *directory, const char *name)
{
    char path[512];
    FILE *file;

    snprintf(path, sizeof(path), "%s/%s", directory, name);
    file = fopen(path, "w");
    if (!file)
        fprintf(stderr, "cases: cannot write %s: %s\n", path, strerror(errno));
    return file;
}

static int write_words32(const char *directory, const char *name, const uint32_t *words, int count)
{
    FILE *file = open_file(directory, name);

    if (!file)
        return -1;
    for (int k = 0; k < count; k++)
        fprintf(file, "%08x\n", words[k]);
    return fclose(file);
}

static int write_image(const char *directory, const char *name, const gram_image_t *image, int blank)
{
    FILE *file = open_file(directory, name);

    if (!file)
        return -1;
    for (int macro = 0; macro < DPD_GRAM_MACROS; macro++)
        for (int address = 0; address < DPD_GRAM_WORDS; address++)
            fprintf(file, "%016llx\n", blank ? 0ull : (unsigned long long)image->word[macro][address]);
    return fclose(file);
}

static int write_expect(const char *directory, const solve_result_t *result)
{
    FILE *file = open_file(directory, "expect.hex");

    if (!file)
        return -1;
    fprintf(file, "%08x\n", result->pivot_error ? (0x100u | (uint32_t)result->error_column) : 0u);
    for (int index = DPD_UNKNOWNS - 1; index >= 0; index--) {
        uint64_t line = 0;
        if (!result->pivot_error) {
            line = ((uint64_t)index << 36)
                 | ((uint64_t)(result->coef[index][0] & 0x3FFFF) << 18)
                 | (uint64_t)(result->coef[index][1] & 0x3FFFF);
        }
        fprintf(file, "%016llx\n", (unsigned long long)line);
    }
    return fclose(file);
}

static void build_streams(const case_t *c, uint32_t ref1[256], uint32_t ref2[256], uint32_t obs[512])
{
    if (c->stimulus == FULL_SCALE) {
        stimulus_full_scale(FULL_SCALE_SEED, ref1, ref2, obs);
        return;
    }
    stimulus_workload(WORKLOAD_SEED, c->path_delay1, c->path_delay2, ref1, ref2, obs);
    if (c->stimulus == ZERO_OBSERVATION)
        memset(obs, 0, 512 * sizeof(uint32_t));
}

static int write_case(const char *root, const case_t *c, const pass_table_t *table)
{
    static adaptation_t run;
    uint32_t ref1[256], ref2[256], obs[512];
    uint32_t capture_words[1024];
    uint32_t config[3];
    char directory[512];
    double fit_db = 0;
    capture_t capture;

    build_streams(c, ref1, ref2, obs);
    if (capture_periodic(ref1, ref2, obs, ARM_REF1, ARM_REF2, ARM_OBS, c->delay1, c->delay2, &capture) != 0)
        return -1;
    if (adapt(&capture, table, c->loading, &run) != 0)
        return -1;

    if (!run.result.pivot_error) {
        double w[DPD_UNKNOWNS][2];
        for (int u = 0; u < DPD_UNKNOWNS; u++) {
            w[u][0] = fp32_value(run.result.w[u][0]);
            w[u][1] = fp32_value(run.result.w[u][1]);
        }
        fit_db = fit_error_db(&capture, w);
    }

    snprintf(directory, sizeof(directory), "%s/%s", root, c->name);
    if (mkdir(directory, 0755) != 0 && errno != EEXIST) {
        fprintf(stderr, "cases: cannot create %s\n", directory);
        return -1;
    }

    for (int band = 0; band < 2; band++) {
        memcpy(&capture_words[256 * band], capture.ref[band], sizeof(capture.ref[band]));
        memcpy(&capture_words[512 + 256 * band], capture.obs[band], sizeof(capture.obs[band]));
    }
    config[0] = c->loading;
    config[1] = (uint32_t)c->delay1;
    config[2] = (uint32_t)c->delay2;

    if (write_words32(directory, "ref1.hex", ref1, 256)
        || write_words32(directory, "ref2.hex", ref2, 256)
        || write_words32(directory, "obs.hex", obs, 512)
        || write_words32(directory, "config.hex", config, 3)
        || write_words32(directory, "capture.hex", capture_words, 1024)
        || write_expect(directory, &run.result)
        || write_image(directory, "gram.hex", &run.gram, 0)
        || write_image(directory, "final.hex", &run.final, run.result.pivot_error))
        return -1;

    FILE *readme = open_file(directory, "README");
    if (!readme)
        return -1;
    fprintf(readme, "Generated by model/dpd_model (make -C model cases). Do not edit.\n\n");
    fprintf(readme, "Case %s: %s\n", c->name, c->purpose);
    fprintf(readme, "LOADING 0x%08x, DELAY1 %d, DELAY2 %d.\n", c->loading, c->delay1, c->delay2);
    if (run.result.pivot_error) {
        fprintf(readme, "Pivot error at column %d after %ld FMA operations. No coefficient is sent,\n",
                run.result.error_column, run.result.fma_count);
        fprintf(readme, "and final.hex is all zero because the Gram macros are not defined after the solve stops.\n");
    } else {
        fprintf(readme, "Solve of %ld FMA operations, fit error %.1f dB relative to the target power.\n",
                run.result.fma_count, fit_db);
    }
    if (fclose(readme) != 0)
        return -1;

    printf("cases: %-15s d1 %4d d2 %4d loading 0x%08x  ", c->name, c->delay1, c->delay2, c->loading);
    if (run.result.pivot_error)
        printf("pivot error at column %d\n", run.result.error_column);
    else
        printf("%ld FMA operations, fit error %.1f dB\n", run.result.fma_count, fit_db);
    return 0;
}

int write_cases(const char *root)
{
    pass_table_t table;
    int count = sizeof(cases) / sizeof(cases[0]);

    if (pass_table_load(3, &table) != 0)
        return 1;
    for (int k = 0; k < count; k++) {
        if (write_case(root, &cases[k], &table) != 0) {
            fprintf(stderr, "cases: %s failed\n", cases[k].name);
            pass_table_free(&table);
            return 1;
        }
    }
    pass_table_free(&table);
    printf("cases: %d cases written to %s\n", count, root);
    return 0;
}
