/* Dahabeah-DPD bit-exact model */

#ifndef DPD_MODEL_H
#define DPD_MODEL_H

#include <stdint.h>

#define DPD_SAMPLES 256
#define DPD_UNKNOWNS 32
#define DPD_RHS_INDEX 32
#define DPD_ENTRIES 560
#define DPD_GRAM_MACROS 5
#define DPD_GRAM_WORDS 128
#define DPD_MAX_LANES 4

#define FP32_NAN 0x7FC00000u
#define FP32_ONE 0x3F800000u
#define FP32_HALF 0x3F000000u
#define FP32_ONE_HALF 0x3FC00000u
#define FP32_NEG_ZERO 0x80000000u

typedef struct {
    int32_t i;
    int32_t q;
} sample_t;

typedef struct {
    int64_t re;
    int64_t im;
} acc_t;

/* Fixed-point helpers */
int64_t rne(int64_t value, int shift);
int32_t sat_s16(int64_t value);
int32_t sat_u16(int64_t value);
sample_t unpack_sample(uint32_t word);
uint32_t pack_sample(sample_t sample);

/* Front end */
sample_t mix_band(int band, uint32_t n, sample_t x);
sample_t decimate_at(const uint32_t *obs, long obs_length, int band, long k);
uint32_t capture_start(uint32_t ref1_index, uint32_t ref2_index, uint32_t obs_index);

typedef struct {
    const uint32_t *ref[2];
    long ref_length[2];
    const uint32_t *obs;
    long obs_length;
} streams_t;

typedef struct {
    uint32_t ref[2][DPD_SAMPLES];
    uint32_t obs[2][DPD_SAMPLES];
} capture_t;

int capture_streams(const streams_t *streams, uint32_t start, int delay1, int delay2, capture_t *capture);
int capture_periodic(const uint32_t ref1[256], const uint32_t ref2[256], const uint32_t obs[512],
                     uint32_t ref1_index, uint32_t ref2_index, uint32_t obs_index,
                     int delay1, int delay2, capture_t *capture);

/* Basis */
typedef struct {
    sample_t value[DPD_UNKNOWNS];
} taps_t;

void kernels(sample_t y1, sample_t y2, sample_t kernel[2][4]);
void taps_clear(taps_t *taps);
void taps_shift(taps_t *taps, sample_t y1, sample_t y2);
void basis_matrix(const capture_t *capture, sample_t phi[DPD_SAMPLES][DPD_UNKNOWNS]);
sample_t target_at(const capture_t *capture, int n);

/* Pass table */
typedef struct {
    int row[2];
    int column[DPD_MAX_LANES];
    int valid[DPD_MAX_LANES][2];
} pass_t;

typedef struct {
    int lanes;
    int count;
    pass_t *pass;
} pass_table_t;

int pass_table_load(int lanes, pass_table_t *table);
void pass_table_free(pass_table_t *table);
int pass_table_spare_valid(int lanes);

/* Gram accumulation and macro map */
typedef struct {
    acc_t entry[DPD_UNKNOWNS][DPD_UNKNOWNS + 1];
    int written[DPD_UNKNOWNS][DPD_UNKNOWNS + 1];
} gram_sums_t;

typedef struct {
    uint64_t word[DPD_GRAM_MACROS][DPD_GRAM_WORDS];
} gram_image_t;

extern int model_rhs_per_band;

void gram_addr(int i, int j, int *macro, int *address);
int gram_accumulate(const capture_t *capture, const pass_table_t *table, gram_sums_t *sums);
void gram_direct(const capture_t *capture, gram_sums_t *sums);
void gram_store(const gram_sums_t *sums, gram_image_t *image);
uint64_t gram_read(const gram_image_t *image, int i, int j);
void gram_write(gram_image_t *image, int i, int j, uint64_t word);

/* FP32 arithmetic */
uint32_t fma32(uint32_t x, uint32_t y, uint32_t z);
uint32_t acc_to_fp32(int64_t value);
uint32_t fp32_neg(uint32_t x);
uint32_t rsqrt_seed(uint32_t d);
int32_t coef_from_fp32(uint32_t x);
float fp32_value(uint32_t bits);
uint32_t fp32_bits(float value);

/* Solver */
typedef struct {
    int pivot_error;
    int error_column;
    uint32_t w[DPD_UNKNOWNS][2];
    int32_t coef[DPD_UNKNOWNS][2];
    long fma_count;
} solve_result_t;

extern uint32_t (*solver_fma)(uint32_t x, uint32_t y, uint32_t z);

void solve(gram_image_t *image, uint32_t loading, solve_result_t *result);

/* Full adaptation */
typedef struct {
    capture_t capture;
    gram_sums_t sums;
    gram_image_t gram;
    gram_image_t final;
    solve_result_t result;
} adaptation_t;

int adapt(const capture_t *capture, const pass_table_t *table, uint32_t loading, adaptation_t *run);

#endif
